904e81195571a24c4d306c304b91b320f5a0220998f3707edbab42daaeac4add  def      build/jongsong_dem/final.def
a7b826cf48a1c61d2ade5b08ebc549372004837e1c83cb2ce0103032cc94fb7a  content  build/jongsong_dem/final.gds
5f19e7cc98a0a81050d4a314b032eec62a60ad960685043662bd64a72fca68db  def      build/jongsong_dem_b/final.def
9c3cd4dfa76c00e8a23d353d968e5d8639093a331b133aaeb79fb20100a54156  content  build/jongsong_dem_b/final.gds
