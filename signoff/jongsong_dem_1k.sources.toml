# Revision A's feed points until scripts/power_sources.py writes them from build/jongsong_dem_1k/final.def
[power.sources]
VPWR = [
    ["met5", 0.80, 51.68],
    ["met5", 0.80, 106.08],
    ["met5", 0.80, 160.48],
    ["met5", 0.80, 214.88],
    ["met5", 0.80, 269.28],
    ["met5", 0.80, 323.68],
    ["met5", 0.80, 378.08],
    ["met5", 0.80, 432.48],
    ["met5", 0.80, 486.88],
    ["met5", 0.80, 541.28],
    ["met5", 0.80, 595.68],
    ["met5", 0.80, 650.08],
    ["met5", 0.80, 704.48],
    ["met5", 0.80, 758.88],
    ["met5", 0.80, 813.28],
    ["met5", 0.80, 867.68],
    ["met5", 0.80, 922.08],
    ["met5", 0.80, 976.48],
    ["met5", 0.80, 1030.88],
    ["met5", 0.80, 1085.28],
    ["met5", 0.80, 1139.68],
    ["met5", 0.80, 1194.08],
    ["met5", 0.80, 1248.48],
    ["met5", 0.80, 1302.88],
    ["met5", 0.80, 1357.28],
    ["met5", 0.80, 1411.68],
    ["met5", 0.80, 1466.08],
    ["met5", 0.80, 1520.48],
    ["met5", 0.80, 1574.88],
    ["met5", 0.80, 1629.28],
    ["met5", 0.80, 1683.68],
    ["met5", 0.80, 1738.08],
    ["met5", 0.80, 1792.48],
    ["met5", 3640.10, 51.68],
    ["met5", 3640.10, 106.08],
    ["met5", 3640.10, 160.48],
    ["met5", 3640.10, 214.88],
    ["met5", 3640.10, 269.28],
    ["met5", 3640.10, 323.68],
    ["met5", 3640.10, 378.08],
    ["met5", 3640.10, 432.48],
    ["met5", 3640.10, 486.88],
    ["met5", 3640.10, 541.28],
    ["met5", 3640.10, 595.68],
    ["met5", 3640.10, 650.08],
    ["met5", 3640.10, 704.48],
    ["met5", 3640.10, 758.88],
    ["met5", 3640.10, 813.28],
    ["met5", 3640.10, 867.68],
    ["met5", 3640.10, 922.08],
    ["met5", 3640.10, 976.48],
    ["met5", 3640.10, 1030.88],
    ["met5", 3640.10, 1085.28],
    ["met5", 3640.10, 1139.68],
    ["met5", 3640.10, 1194.08],
    ["met5", 3640.10, 1248.48],
    ["met5", 3640.10, 1302.88],
    ["met5", 3640.10, 1357.28],
    ["met5", 3640.10, 1411.68],
    ["met5", 3640.10, 1466.08],
    ["met5", 3640.10, 1520.48],
    ["met5", 3640.10, 1574.88],
    ["met5", 3640.10, 1629.28],
    ["met5", 3640.10, 1683.68],
    ["met5", 3640.10, 1738.08],
    ["met5", 3640.10, 1792.48],
]
VGND = [
    ["met5", 0.80, 24.48],
    ["met5", 0.80, 78.88],
    ["met5", 0.80, 133.28],
    ["met5", 0.80, 187.68],
    ["met5", 0.80, 242.08],
    ["met5", 0.80, 296.48],
    ["met5", 0.80, 350.88],
    ["met5", 0.80, 405.28],
    ["met5", 0.80, 459.68],
    ["met5", 0.80, 514.08],
    ["met5", 0.80, 568.48],
    ["met5", 0.80, 622.88],
    ["met5", 0.80, 677.28],
    ["met5", 0.80, 731.68],
    ["met5", 0.80, 786.08],
    ["met5", 0.80, 840.48],
    ["met5", 0.80, 894.88],
    ["met5", 0.80, 949.28],
    ["met5", 0.80, 1003.68],
    ["met5", 0.80, 1058.08],
    ["met5", 0.80, 1112.48],
    ["met5", 0.80, 1166.88],
    ["met5", 0.80, 1221.28],
    ["met5", 0.80, 1275.68],
    ["met5", 0.80, 1330.08],
    ["met5", 0.80, 1384.48],
    ["met5", 0.80, 1438.88],
    ["met5", 0.80, 1493.28],
    ["met5", 0.80, 1547.68],
    ["met5", 0.80, 1602.08],
    ["met5", 0.80, 1656.48],
    ["met5", 0.80, 1710.88],
    ["met5", 0.80, 1765.28],
    ["met5", 0.80, 1819.68],
    ["met5", 3640.10, 24.48],
    ["met5", 3640.10, 78.88],
    ["met5", 3640.10, 133.28],
    ["met5", 3640.10, 187.68],
    ["met5", 3640.10, 242.08],
    ["met5", 3640.10, 296.48],
    ["met5", 3640.10, 350.88],
    ["met5", 3640.10, 405.28],
    ["met5", 3640.10, 459.68],
    ["met5", 3640.10, 514.08],
    ["met5", 3640.10, 568.48],
    ["met5", 3640.10, 622.88],
    ["met5", 3640.10, 677.28],
    ["met5", 3640.10, 731.68],
    ["met5", 3640.10, 786.08],
    ["met5", 3640.10, 840.48],
    ["met5", 3640.10, 894.88],
    ["met5", 3640.10, 949.28],
    ["met5", 3640.10, 1003.68],
    ["met5", 3640.10, 1058.08],
    ["met5", 3640.10, 1112.48],
    ["met5", 3640.10, 1166.88],
    ["met5", 3640.10, 1221.28],
    ["met5", 3640.10, 1275.68],
    ["met5", 3640.10, 1330.08],
    ["met5", 3640.10, 1384.48],
    ["met5", 3640.10, 1438.88],
    ["met5", 3640.10, 1493.28],
    ["met5", 3640.10, 1547.68],
    ["met5", 3640.10, 1602.08],
    ["met5", 3640.10, 1656.48],
    ["met5", 3640.10, 1710.88],
    ["met5", 3640.10, 1765.28],
    ["met5", 3640.10, 1819.68],
]
