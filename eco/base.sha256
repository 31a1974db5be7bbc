87787e0f15dc93e0ea9eeaa7c827b93a044ddfba0422f3a10b03bb4cda5c9e6e  def      build/jongsong_dem/final.def
79f3536063d6eb565b4dd6030e2b331237786bedc43805d408d07a7b39af3fbc  content  build/jongsong_dem/final.gds
089ef1fca82adee9afa86ef2986491d67b1af9f0cc88c28829ddec22b9b4542f  def      build/jongsong_dem_b/final.def
4deb9ffb2f10f7ee1dfe3e5b35f1b444a64e0b6c8d491b367981ca6415e7aacf  content  build/jongsong_dem_b/final.gds
533e56a236f59c20cf94641cd599f69384dee50cf1c69119ba3c51af6af05b51  def      build/jongsong_dem_1k/final.def
33f522f462109160e7b21c54d1a64d28d2f64670856b2def943748d4e7d35c51  content  build/jongsong_dem_1k/final.gds
