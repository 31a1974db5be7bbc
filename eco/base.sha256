b6cee19546603e31da76642ae50dde75cea2a448bc33c4eee524ad05fd2e613f  def      build/jongsong_dem/final.def
871f9accd2e2cb2ffce1dd90d45b4077cea528c2557746ba33a67eb445f1ab54  content  build/jongsong_dem/final.gds
0cbb2168708bbe98bc48542d7a9a7c94ac8b530c7efc23560fa16130a4212aa6  def      build/jongsong_dem_b/final.def
67f02099a2fddf8526162860ad97954d34b71f4a8be783e9d66a3abcbd9d8f24  content  build/jongsong_dem_b/final.gds
