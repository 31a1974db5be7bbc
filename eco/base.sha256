536a9bba588500571429e935a0cded141389e32a2d9ef8eb1296ce89b7faeff7  def      build/jongsong_dem/final.def
671f27f0b90881fd11fbaefbcb87b65d2eadc5fa4add3b16f2be911263e1fd50  content  build/jongsong_dem/final.gds
34ddab4db8a2c7dbc1fed6ca354cf09e39e63586cf694dac8bbcc3ebdedca6f2  def      build/jongsong_dem_b/final.def
cc4319784419196b5849910cad6e42689cdbbdf11974a846a354cf7f3950baf4  content  build/jongsong_dem_b/final.gds
c3a23ac62b888bc82d3e403d91371111a67fbe4bce4f8a06c93e11288761aea2  def      build/jongsong_dem_1k/final.def
90b74da35e0dd95011ffcd5a9f0f33bb0983647594776ae8bea6ad3db8d2c38c  content  build/jongsong_dem_1k/final.gds
