# written by scripts/power_sources.py from build/tracking_engine/finish/tracking_engine.def
# each supply is fed at both ends of each of its met5 straps, where the chip's mesh meets the block
[power]
sources.VGND = [
  ["met5", 10.92, 1466.08],
  ["met5", 3250.94, 1466.08],
  ["met5", 10.92, 1438.88],
  ["met5", 3250.94, 1438.88],
  ["met5", 10.92, 1411.68],
  ["met5", 3250.94, 1411.68],
  ["met5", 10.92, 1384.48],
  ["met5", 3250.94, 1384.48],
  ["met5", 10.92, 1357.28],
  ["met5", 3250.94, 1357.28],
  ["met5", 10.92, 1330.08],
  ["met5", 3250.94, 1330.08],
  ["met5", 10.92, 1302.88],
  ["met5", 3250.94, 1302.88],
  ["met5", 10.92, 1275.68],
  ["met5", 3250.94, 1275.68],
  ["met5", 10.92, 1248.48],
  ["met5", 3250.94, 1248.48],
  ["met5", 10.92, 1221.28],
  ["met5", 3250.94, 1221.28],
  ["met5", 10.92, 1194.08],
  ["met5", 3250.94, 1194.08],
  ["met5", 10.92, 1166.88],
  ["met5", 3250.94, 1166.88],
  ["met5", 10.92, 1139.68],
  ["met5", 3250.94, 1139.68],
  ["met5", 10.92, 1112.48],
  ["met5", 3250.94, 1112.48],
  ["met5", 10.92, 1085.28],
  ["met5", 3250.94, 1085.28],
  ["met5", 10.92, 1058.08],
  ["met5", 3250.94, 1058.08],
  ["met5", 10.92, 1030.88],
  ["met5", 3250.94, 1030.88],
  ["met5", 10.92, 1003.68],
  ["met5", 3250.94, 1003.68],
  ["met5", 10.92, 976.48],
  ["met5", 3250.94, 976.48],
  ["met5", 10.92, 949.28],
  ["met5", 3250.94, 949.28],
  ["met5", 10.92, 922.08],
  ["met5", 3250.94, 922.08],
  ["met5", 10.92, 894.88],
  ["met5", 3250.94, 894.88],
  ["met5", 10.92, 867.68],
  ["met5", 3250.94, 867.68],
  ["met5", 10.92, 840.48],
  ["met5", 3250.94, 840.48],
  ["met5", 10.92, 813.28],
  ["met5", 3250.94, 813.28],
  ["met5", 10.92, 786.08],
  ["met5", 3250.94, 786.08],
  ["met5", 10.92, 758.88],
  ["met5", 3250.94, 758.88],
  ["met5", 10.92, 731.68],
  ["met5", 3250.94, 731.68],
  ["met5", 10.92, 704.48],
  ["met5", 3250.94, 704.48],
  ["met5", 10.92, 677.28],
  ["met5", 3250.94, 677.28],
  ["met5", 10.92, 650.08],
  ["met5", 3250.94, 650.08],
  ["met5", 10.92, 622.88],
  ["met5", 3250.94, 622.88],
  ["met5", 10.92, 595.68],
  ["met5", 3250.94, 595.68],
  ["met5", 10.92, 568.48],
  ["met5", 3250.94, 568.48],
  ["met5", 10.92, 541.28],
  ["met5", 3250.94, 541.28],
  ["met5", 10.92, 514.08],
  ["met5", 3250.94, 514.08],
  ["met5", 10.92, 486.88],
  ["met5", 3250.94, 486.88],
  ["met5", 10.92, 459.68],
  ["met5", 3250.94, 459.68],
  ["met5", 10.92, 432.48],
  ["met5", 3250.94, 432.48],
  ["met5", 10.92, 405.28],
  ["met5", 3250.94, 405.28],
  ["met5", 10.92, 378.08],
  ["met5", 3250.94, 378.08],
  ["met5", 10.92, 350.88],
  ["met5", 3250.94, 350.88],
  ["met5", 10.92, 323.68],
  ["met5", 3250.94, 323.68],
  ["met5", 10.92, 296.48],
  ["met5", 3250.94, 296.48],
  ["met5", 10.92, 269.28],
  ["met5", 3250.94, 269.28],
  ["met5", 10.92, 242.08],
  ["met5", 3250.94, 242.08],
  ["met5", 10.92, 214.88],
  ["met5", 3250.94, 214.88],
  ["met5", 10.92, 187.68],
  ["met5", 3250.94, 187.68],
  ["met5", 10.92, 160.48],
  ["met5", 3250.94, 160.48],
  ["met5", 10.92, 133.28],
  ["met5", 3250.94, 133.28],
  ["met5", 10.92, 106.08],
  ["met5", 3250.94, 106.08],
  ["met5", 10.92, 78.88],
  ["met5", 3250.94, 78.88],
  ["met5", 10.92, 51.68],
  ["met5", 3250.94, 51.68],
  ["met5", 10.92, 24.48],
  ["met5", 3250.94, 24.48],
]
sources.VPWR = [
  ["met5", 10.92, 1479.68],
  ["met5", 3250.94, 1479.68],
  ["met5", 10.92, 1452.48],
  ["met5", 3250.94, 1452.48],
  ["met5", 10.92, 1425.28],
  ["met5", 3250.94, 1425.28],
  ["met5", 10.92, 1398.08],
  ["met5", 3250.94, 1398.08],
  ["met5", 10.92, 1370.88],
  ["met5", 3250.94, 1370.88],
  ["met5", 10.92, 1343.68],
  ["met5", 3250.94, 1343.68],
  ["met5", 10.92, 1316.48],
  ["met5", 3250.94, 1316.48],
  ["met5", 10.92, 1289.28],
  ["met5", 3250.94, 1289.28],
  ["met5", 10.92, 1262.08],
  ["met5", 3250.94, 1262.08],
  ["met5", 10.92, 1234.88],
  ["met5", 3250.94, 1234.88],
  ["met5", 10.92, 1207.68],
  ["met5", 3250.94, 1207.68],
  ["met5", 10.92, 1180.48],
  ["met5", 3250.94, 1180.48],
  ["met5", 10.92, 1153.28],
  ["met5", 3250.94, 1153.28],
  ["met5", 10.92, 1126.08],
  ["met5", 3250.94, 1126.08],
  ["met5", 10.92, 1098.88],
  ["met5", 3250.94, 1098.88],
  ["met5", 10.92, 1071.68],
  ["met5", 3250.94, 1071.68],
  ["met5", 10.92, 1044.48],
  ["met5", 3250.94, 1044.48],
  ["met5", 10.92, 1017.28],
  ["met5", 3250.94, 1017.28],
  ["met5", 10.92, 990.08],
  ["met5", 3250.94, 990.08],
  ["met5", 10.92, 962.88],
  ["met5", 3250.94, 962.88],
  ["met5", 10.92, 935.68],
  ["met5", 3250.94, 935.68],
  ["met5", 10.92, 908.48],
  ["met5", 3250.94, 908.48],
  ["met5", 10.92, 881.28],
  ["met5", 3250.94, 881.28],
  ["met5", 10.92, 854.08],
  ["met5", 3250.94, 854.08],
  ["met5", 10.92, 826.88],
  ["met5", 3250.94, 826.88],
  ["met5", 10.92, 799.68],
  ["met5", 3250.94, 799.68],
  ["met5", 10.92, 772.48],
  ["met5", 3250.94, 772.48],
  ["met5", 10.92, 745.28],
  ["met5", 3250.94, 745.28],
  ["met5", 10.92, 718.08],
  ["met5", 3250.94, 718.08],
  ["met5", 10.92, 690.88],
  ["met5", 3250.94, 690.88],
  ["met5", 10.92, 663.68],
  ["met5", 3250.94, 663.68],
  ["met5", 10.92, 636.48],
  ["met5", 3250.94, 636.48],
  ["met5", 10.92, 609.28],
  ["met5", 3250.94, 609.28],
  ["met5", 10.92, 582.08],
  ["met5", 3250.94, 582.08],
  ["met5", 10.92, 554.88],
  ["met5", 3250.94, 554.88],
  ["met5", 10.92, 527.68],
  ["met5", 3250.94, 527.68],
  ["met5", 10.92, 500.48],
  ["met5", 3250.94, 500.48],
  ["met5", 10.92, 473.28],
  ["met5", 3250.94, 473.28],
  ["met5", 10.92, 446.08],
  ["met5", 3250.94, 446.08],
  ["met5", 10.92, 418.88],
  ["met5", 3250.94, 418.88],
  ["met5", 10.92, 391.68],
  ["met5", 3250.94, 391.68],
  ["met5", 10.92, 364.48],
  ["met5", 3250.94, 364.48],
  ["met5", 10.92, 337.28],
  ["met5", 3250.94, 337.28],
  ["met5", 10.92, 310.08],
  ["met5", 3250.94, 310.08],
  ["met5", 10.92, 282.88],
  ["met5", 3250.94, 282.88],
  ["met5", 10.92, 255.68],
  ["met5", 3250.94, 255.68],
  ["met5", 10.92, 228.48],
  ["met5", 3250.94, 228.48],
  ["met5", 10.92, 201.28],
  ["met5", 3250.94, 201.28],
  ["met5", 10.92, 174.08],
  ["met5", 3250.94, 174.08],
  ["met5", 10.92, 146.88],
  ["met5", 3250.94, 146.88],
  ["met5", 10.92, 119.68],
  ["met5", 3250.94, 119.68],
  ["met5", 10.92, 92.48],
  ["met5", 3250.94, 92.48],
  ["met5", 10.92, 65.28],
  ["met5", 3250.94, 65.28],
  ["met5", 10.92, 38.08],
  ["met5", 3250.94, 38.08],
]
