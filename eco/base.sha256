cb15203a3c5238a3730c92368e24fa394f7830d8e6bebb45d47e6a5bd493aaee  def      build/jongsong_dem/final.def
ca80d455dbd6a8f9db3e273331cf56d41ff2abd2f5184531d0011985c7e1e92e  content  build/jongsong_dem/final.gds
f90564f19adf35f975a7cc2a6678511dfc5da0d453b3893334b499936acbc1b1  def      build/jongsong_dem_b/final.def
dc318ca90fecf469b01e8e4799d885f7a272cac61b6c528baca044da5530fe96  content  build/jongsong_dem_b/final.gds
