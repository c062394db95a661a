# written by scripts/power_sources.py from build/tracking_engine/finish/tracking_engine.def
# each supply is fed at both ends of each of its met5 straps, where the chip's mesh meets the block
[power]
sources.VGND = [
  ["met5", 10.92, 1574.88],
  ["met5", 3436.78, 1574.88],
  ["met5", 10.92, 1547.68],
  ["met5", 3436.78, 1547.68],
  ["met5", 10.92, 1520.48],
  ["met5", 3436.78, 1520.48],
  ["met5", 10.92, 1493.28],
  ["met5", 3436.78, 1493.28],
  ["met5", 10.92, 1466.08],
  ["met5", 3436.78, 1466.08],
  ["met5", 10.92, 1438.88],
  ["met5", 3436.78, 1438.88],
  ["met5", 10.92, 1411.68],
  ["met5", 3436.78, 1411.68],
  ["met5", 10.92, 1384.48],
  ["met5", 3436.78, 1384.48],
  ["met5", 10.92, 1357.28],
  ["met5", 3436.78, 1357.28],
  ["met5", 10.92, 1330.08],
  ["met5", 3436.78, 1330.08],
  ["met5", 10.92, 1302.88],
  ["met5", 3436.78, 1302.88],
  ["met5", 10.92, 1275.68],
  ["met5", 3436.78, 1275.68],
  ["met5", 10.92, 1248.48],
  ["met5", 3436.78, 1248.48],
  ["met5", 10.92, 1221.28],
  ["met5", 3436.78, 1221.28],
  ["met5", 10.92, 1194.08],
  ["met5", 3436.78, 1194.08],
  ["met5", 10.92, 1166.88],
  ["met5", 3436.78, 1166.88],
  ["met5", 10.92, 1139.68],
  ["met5", 3436.78, 1139.68],
  ["met5", 10.92, 1112.48],
  ["met5", 3436.78, 1112.48],
  ["met5", 10.92, 1085.28],
  ["met5", 3436.78, 1085.28],
  ["met5", 10.92, 1058.08],
  ["met5", 3436.78, 1058.08],
  ["met5", 10.92, 1030.88],
  ["met5", 3436.78, 1030.88],
  ["met5", 10.92, 1003.68],
  ["met5", 3436.78, 1003.68],
  ["met5", 10.92, 976.48],
  ["met5", 3436.78, 976.48],
  ["met5", 10.92, 949.28],
  ["met5", 3436.78, 949.28],
  ["met5", 10.92, 922.08],
  ["met5", 3436.78, 922.08],
  ["met5", 10.92, 894.88],
  ["met5", 3436.78, 894.88],
  ["met5", 10.92, 867.68],
  ["met5", 3436.78, 867.68],
  ["met5", 10.92, 840.48],
  ["met5", 3436.78, 840.48],
  ["met5", 10.92, 813.28],
  ["met5", 3436.78, 813.28],
  ["met5", 10.92, 786.08],
  ["met5", 3436.78, 786.08],
  ["met5", 10.92, 758.88],
  ["met5", 3436.78, 758.88],
  ["met5", 10.92, 731.68],
  ["met5", 3436.78, 731.68],
  ["met5", 10.92, 704.48],
  ["met5", 3436.78, 704.48],
  ["met5", 10.92, 677.28],
  ["met5", 3436.78, 677.28],
  ["met5", 10.92, 650.08],
  ["met5", 3436.78, 650.08],
  ["met5", 10.92, 622.88],
  ["met5", 3436.78, 622.88],
  ["met5", 10.92, 595.68],
  ["met5", 3436.78, 595.68],
  ["met5", 10.92, 568.48],
  ["met5", 3436.78, 568.48],
  ["met5", 10.92, 541.28],
  ["met5", 3436.78, 541.28],
  ["met5", 10.92, 514.08],
  ["met5", 3436.78, 514.08],
  ["met5", 10.92, 486.88],
  ["met5", 3436.78, 486.88],
  ["met5", 10.92, 459.68],
  ["met5", 3436.78, 459.68],
  ["met5", 10.92, 432.48],
  ["met5", 3436.78, 432.48],
  ["met5", 10.92, 405.28],
  ["met5", 3436.78, 405.28],
  ["met5", 10.92, 378.08],
  ["met5", 3436.78, 378.08],
  ["met5", 10.92, 350.88],
  ["met5", 3436.78, 350.88],
  ["met5", 10.92, 323.68],
  ["met5", 3436.78, 323.68],
  ["met5", 10.92, 296.48],
  ["met5", 3436.78, 296.48],
  ["met5", 10.92, 269.28],
  ["met5", 3436.78, 269.28],
  ["met5", 10.92, 242.08],
  ["met5", 3436.78, 242.08],
  ["met5", 10.92, 214.88],
  ["met5", 3436.78, 214.88],
  ["met5", 10.92, 187.68],
  ["met5", 3436.78, 187.68],
  ["met5", 10.92, 160.48],
  ["met5", 3436.78, 160.48],
  ["met5", 10.92, 133.28],
  ["met5", 3436.78, 133.28],
  ["met5", 10.92, 106.08],
  ["met5", 3436.78, 106.08],
  ["met5", 10.92, 78.88],
  ["met5", 3436.78, 78.88],
  ["met5", 10.92, 51.68],
  ["met5", 3436.78, 51.68],
  ["met5", 10.92, 24.48],
  ["met5", 3436.78, 24.48],
]
sources.VPWR = [
  ["met5", 10.92, 1561.28],
  ["met5", 3436.78, 1561.28],
  ["met5", 10.92, 1534.08],
  ["met5", 3436.78, 1534.08],
  ["met5", 10.92, 1506.88],
  ["met5", 3436.78, 1506.88],
  ["met5", 10.92, 1479.68],
  ["met5", 3436.78, 1479.68],
  ["met5", 10.92, 1452.48],
  ["met5", 3436.78, 1452.48],
  ["met5", 10.92, 1425.28],
  ["met5", 3436.78, 1425.28],
  ["met5", 10.92, 1398.08],
  ["met5", 3436.78, 1398.08],
  ["met5", 10.92, 1370.88],
  ["met5", 3436.78, 1370.88],
  ["met5", 10.92, 1343.68],
  ["met5", 3436.78, 1343.68],
  ["met5", 10.92, 1316.48],
  ["met5", 3436.78, 1316.48],
  ["met5", 10.92, 1289.28],
  ["met5", 3436.78, 1289.28],
  ["met5", 10.92, 1262.08],
  ["met5", 3436.78, 1262.08],
  ["met5", 10.92, 1234.88],
  ["met5", 3436.78, 1234.88],
  ["met5", 10.92, 1207.68],
  ["met5", 3436.78, 1207.68],
  ["met5", 10.92, 1180.48],
  ["met5", 3436.78, 1180.48],
  ["met5", 10.92, 1153.28],
  ["met5", 3436.78, 1153.28],
  ["met5", 10.92, 1126.08],
  ["met5", 3436.78, 1126.08],
  ["met5", 10.92, 1098.88],
  ["met5", 3436.78, 1098.88],
  ["met5", 10.92, 1071.68],
  ["met5", 3436.78, 1071.68],
  ["met5", 10.92, 1044.48],
  ["met5", 3436.78, 1044.48],
  ["met5", 10.92, 1017.28],
  ["met5", 3436.78, 1017.28],
  ["met5", 10.92, 990.08],
  ["met5", 3436.78, 990.08],
  ["met5", 10.92, 962.88],
  ["met5", 3436.78, 962.88],
  ["met5", 10.92, 935.68],
  ["met5", 3436.78, 935.68],
  ["met5", 10.92, 908.48],
  ["met5", 3436.78, 908.48],
  ["met5", 10.92, 881.28],
  ["met5", 3436.78, 881.28],
  ["met5", 10.92, 854.08],
  ["met5", 3436.78, 854.08],
  ["met5", 10.92, 826.88],
  ["met5", 3436.78, 826.88],
  ["met5", 10.92, 799.68],
  ["met5", 3436.78, 799.68],
  ["met5", 10.92, 772.48],
  ["met5", 3436.78, 772.48],
  ["met5", 10.92, 745.28],
  ["met5", 3436.78, 745.28],
  ["met5", 10.92, 718.08],
  ["met5", 3436.78, 718.08],
  ["met5", 10.92, 690.88],
  ["met5", 3436.78, 690.88],
  ["met5", 10.92, 663.68],
  ["met5", 3436.78, 663.68],
  ["met5", 10.92, 636.48],
  ["met5", 3436.78, 636.48],
  ["met5", 10.92, 609.28],
  ["met5", 3436.78, 609.28],
  ["met5", 10.92, 582.08],
  ["met5", 3436.78, 582.08],
  ["met5", 10.92, 554.88],
  ["met5", 3436.78, 554.88],
  ["met5", 10.92, 527.68],
  ["met5", 3436.78, 527.68],
  ["met5", 10.92, 500.48],
  ["met5", 3436.78, 500.48],
  ["met5", 10.92, 473.28],
  ["met5", 3436.78, 473.28],
  ["met5", 10.92, 446.08],
  ["met5", 3436.78, 446.08],
  ["met5", 10.92, 418.88],
  ["met5", 3436.78, 418.88],
  ["met5", 10.92, 391.68],
  ["met5", 3436.78, 391.68],
  ["met5", 10.92, 364.48],
  ["met5", 3436.78, 364.48],
  ["met5", 10.92, 337.28],
  ["met5", 3436.78, 337.28],
  ["met5", 10.92, 310.08],
  ["met5", 3436.78, 310.08],
  ["met5", 10.92, 282.88],
  ["met5", 3436.78, 282.88],
  ["met5", 10.92, 255.68],
  ["met5", 3436.78, 255.68],
  ["met5", 10.92, 228.48],
  ["met5", 3436.78, 228.48],
  ["met5", 10.92, 201.28],
  ["met5", 3436.78, 201.28],
  ["met5", 10.92, 174.08],
  ["met5", 3436.78, 174.08],
  ["met5", 10.92, 146.88],
  ["met5", 3436.78, 146.88],
  ["met5", 10.92, 119.68],
  ["met5", 3436.78, 119.68],
  ["met5", 10.92, 92.48],
  ["met5", 3436.78, 92.48],
  ["met5", 10.92, 65.28],
  ["met5", 3436.78, 65.28],
  ["met5", 10.92, 38.08],
  ["met5", 3436.78, 38.08],
]
