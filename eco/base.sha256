05773d8e396156aef75037ea1b254e4ccd769431f5ecdf941efc4074791e9c0e  def      build/jongsong_dem/final.def
95ded4becf6cbeb6496d6bd183f9f34cf0957a9563bb53523c275ec1d10e7190  content  build/jongsong_dem/final.gds
a0b6551ef25e44bd291443e5e40a98900ae2bada7345f8b1c6f3bb9214cdc5d8  def      build/jongsong_dem_b/final.def
83e31e33e4224d61f18a955d3ace0c93de79a29b5171cc91ecd0a0a621fc2e77  content  build/jongsong_dem_b/final.gds
8671f197bc56ba15110f1f755b49039a3a935ad4a1d0171491843e3d9837706a  def      build/jongsong_dem_1k/final.def
25d48a85699ae80eca741cd5286b2466497ca67669110098c957cc33aa8a8dee  content  build/jongsong_dem_1k/final.gds
