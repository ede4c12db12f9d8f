include = ["signoff/kotka_spi4.limits.toml", "signoff/kotka_spi4_block.toml"]
design = "design.json"

# Folder of the layout under judgement (-D layout=FOLDER for a trial's)
[vars]
layout = "build/kotka_spi4"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Feed points at the west and east ends of the met5 straps,
# written by scripts/power_sources.py from the final DEF
[power]
sources.VDD = [
  ["met5", 0.80, 32.64], ["met5", 3180.10, 32.64], ["met5", 0.80, 59.84], ["met5", 3180.10, 59.84],
  ["met5", 0.80, 87.04], ["met5", 3180.10, 87.04], ["met5", 0.80, 114.24], ["met5", 3180.10, 114.24],
  ["met5", 0.80, 141.44], ["met5", 3180.10, 141.44], ["met5", 0.80, 168.64], ["met5", 3180.10, 168.64],
  ["met5", 0.80, 195.84], ["met5", 3180.10, 195.84], ["met5", 0.80, 223.04], ["met5", 3180.10, 223.04],
  ["met5", 0.80, 250.24], ["met5", 3180.10, 250.24], ["met5", 0.80, 277.44], ["met5", 3180.10, 277.44],
  ["met5", 0.80, 304.64], ["met5", 3180.10, 304.64], ["met5", 0.80, 331.84], ["met5", 3180.10, 331.84],
  ["met5", 0.80, 359.04], ["met5", 3180.10, 359.04], ["met5", 0.80, 386.24], ["met5", 3180.10, 386.24],
  ["met5", 0.80, 413.44], ["met5", 3180.10, 413.44], ["met5", 0.80, 440.64], ["met5", 3180.10, 440.64],
  ["met5", 0.80, 467.84], ["met5", 3180.10, 467.84], ["met5", 0.80, 495.04], ["met5", 3180.10, 495.04],
  ["met5", 0.80, 522.24], ["met5", 3180.10, 522.24], ["met5", 0.80, 549.44], ["met5", 3180.10, 549.44],
  ["met5", 0.80, 576.64], ["met5", 3180.10, 576.64], ["met5", 0.80, 603.84], ["met5", 3180.10, 603.84],
  ["met5", 0.80, 631.04], ["met5", 3180.10, 631.04], ["met5", 0.80, 658.24], ["met5", 3180.10, 658.24],
  ["met5", 0.80, 685.44], ["met5", 3180.10, 685.44], ["met5", 0.80, 712.64], ["met5", 3180.10, 712.64],
  ["met5", 0.80, 739.84], ["met5", 3180.10, 739.84], ["met5", 0.80, 767.04], ["met5", 3180.10, 767.04],
  ["met5", 0.80, 794.24], ["met5", 3180.10, 794.24], ["met5", 0.80, 821.44], ["met5", 3180.10, 821.44],
  ["met5", 0.80, 848.64], ["met5", 3180.10, 848.64], ["met5", 0.80, 875.84], ["met5", 3180.10, 875.84],
  ["met5", 0.80, 903.04], ["met5", 3180.10, 903.04], ["met5", 0.80, 930.24], ["met5", 3180.10, 930.24],
  ["met5", 0.80, 957.44], ["met5", 3180.10, 957.44], ["met5", 0.80, 984.64], ["met5", 3180.10, 984.64],
  ["met5", 0.80, 1011.84], ["met5", 3180.10, 1011.84], ["met5", 0.80, 1039.04], ["met5", 3180.10, 1039.04],
  ["met5", 0.80, 1066.24], ["met5", 3180.10, 1066.24], ["met5", 0.80, 1093.44], ["met5", 3180.10, 1093.44],
  ["met5", 0.80, 1120.64], ["met5", 3180.10, 1120.64], ["met5", 0.80, 1147.84], ["met5", 3180.10, 1147.84],
  ["met5", 0.80, 1175.04], ["met5", 3180.10, 1175.04], ["met5", 0.80, 1202.24], ["met5", 3180.10, 1202.24],
  ["met5", 0.80, 1229.44], ["met5", 3180.10, 1229.44], ["met5", 0.80, 1256.64], ["met5", 3180.10, 1256.64],
  ["met5", 0.80, 1283.84], ["met5", 3180.10, 1283.84], ["met5", 0.80, 1311.04], ["met5", 3180.10, 1311.04],
  ["met5", 0.80, 1338.24], ["met5", 3180.10, 1338.24], ["met5", 0.80, 1365.44], ["met5", 3180.10, 1365.44],
  ["met5", 0.80, 1392.64], ["met5", 3180.10, 1392.64], ["met5", 0.80, 1419.84], ["met5", 3180.10, 1419.84],
  ["met5", 0.80, 1447.04], ["met5", 3180.10, 1447.04], ["met5", 0.80, 1474.24], ["met5", 3180.10, 1474.24],
  ["met5", 0.80, 1501.44], ["met5", 3180.10, 1501.44], ["met5", 0.80, 1528.64], ["met5", 3180.10, 1528.64],
  ["met5", 0.80, 1555.84], ["met5", 3180.10, 1555.84], ["met5", 0.80, 1583.04], ["met5", 3180.10, 1583.04],
  ["met5", 0.80, 1610.24], ["met5", 3180.10, 1610.24], ["met5", 0.80, 1637.44], ["met5", 3180.10, 1637.44],
  ["met5", 0.80, 1664.64], ["met5", 3180.10, 1664.64], ["met5", 0.80, 1691.84], ["met5", 3180.10, 1691.84],
  ["met5", 0.80, 1719.04], ["met5", 3180.10, 1719.04], ["met5", 0.80, 1746.24], ["met5", 3180.10, 1746.24],
  ["met5", 0.80, 1773.44], ["met5", 3180.10, 1773.44], ["met5", 0.80, 1800.64], ["met5", 3180.10, 1800.64],
  ["met5", 0.80, 1827.84], ["met5", 3180.10, 1827.84], ["met5", 0.80, 1855.04], ["met5", 3180.10, 1855.04],
  ["met5", 0.80, 1882.24], ["met5", 3180.10, 1882.24], ["met5", 0.80, 1909.44], ["met5", 3180.10, 1909.44],
  ["met5", 0.80, 1936.64], ["met5", 3180.10, 1936.64], ["met5", 0.80, 1963.84], ["met5", 3180.10, 1963.84],
]
sources.VSS = [
  ["met5", 0.80, 19.04], ["met5", 3180.10, 19.04], ["met5", 0.80, 46.24], ["met5", 3180.10, 46.24],
  ["met5", 0.80, 73.44], ["met5", 3180.10, 73.44], ["met5", 0.80, 100.64], ["met5", 3180.10, 100.64],
  ["met5", 0.80, 127.84], ["met5", 3180.10, 127.84], ["met5", 0.80, 155.04], ["met5", 3180.10, 155.04],
  ["met5", 0.80, 182.24], ["met5", 3180.10, 182.24], ["met5", 0.80, 209.44], ["met5", 3180.10, 209.44],
  ["met5", 0.80, 236.64], ["met5", 3180.10, 236.64], ["met5", 0.80, 263.84], ["met5", 3180.10, 263.84],
  ["met5", 0.80, 291.04], ["met5", 3180.10, 291.04], ["met5", 0.80, 318.24], ["met5", 3180.10, 318.24],
  ["met5", 0.80, 345.44], ["met5", 3180.10, 345.44], ["met5", 0.80, 372.64], ["met5", 3180.10, 372.64],
  ["met5", 0.80, 399.84], ["met5", 3180.10, 399.84], ["met5", 0.80, 427.04], ["met5", 3180.10, 427.04],
  ["met5", 0.80, 454.24], ["met5", 3180.10, 454.24], ["met5", 0.80, 481.44], ["met5", 3180.10, 481.44],
  ["met5", 0.80, 508.64], ["met5", 3180.10, 508.64], ["met5", 0.80, 535.84], ["met5", 3180.10, 535.84],
  ["met5", 0.80, 563.04], ["met5", 3180.10, 563.04], ["met5", 0.80, 590.24], ["met5", 3180.10, 590.24],
  ["met5", 0.80, 617.44], ["met5", 3180.10, 617.44], ["met5", 0.80, 644.64], ["met5", 3180.10, 644.64],
  ["met5", 0.80, 671.84], ["met5", 3180.10, 671.84], ["met5", 0.80, 699.04], ["met5", 3180.10, 699.04],
  ["met5", 0.80, 726.24], ["met5", 3180.10, 726.24], ["met5", 0.80, 753.44], ["met5", 3180.10, 753.44],
  ["met5", 0.80, 780.64], ["met5", 3180.10, 780.64], ["met5", 0.80, 807.84], ["met5", 3180.10, 807.84],
  ["met5", 0.80, 835.04], ["met5", 3180.10, 835.04], ["met5", 0.80, 862.24], ["met5", 3180.10, 862.24],
  ["met5", 0.80, 889.44], ["met5", 3180.10, 889.44], ["met5", 0.80, 916.64], ["met5", 3180.10, 916.64],
  ["met5", 0.80, 943.84], ["met5", 3180.10, 943.84], ["met5", 0.80, 971.04], ["met5", 3180.10, 971.04],
  ["met5", 0.80, 998.24], ["met5", 3180.10, 998.24], ["met5", 0.80, 1025.44], ["met5", 3180.10, 1025.44],
  ["met5", 0.80, 1052.64], ["met5", 3180.10, 1052.64], ["met5", 0.80, 1079.84], ["met5", 3180.10, 1079.84],
  ["met5", 0.80, 1107.04], ["met5", 3180.10, 1107.04], ["met5", 0.80, 1134.24], ["met5", 3180.10, 1134.24],
  ["met5", 0.80, 1161.44], ["met5", 3180.10, 1161.44], ["met5", 0.80, 1188.64], ["met5", 3180.10, 1188.64],
  ["met5", 0.80, 1215.84], ["met5", 3180.10, 1215.84], ["met5", 0.80, 1243.04], ["met5", 3180.10, 1243.04],
  ["met5", 0.80, 1270.24], ["met5", 3180.10, 1270.24], ["met5", 0.80, 1297.44], ["met5", 3180.10, 1297.44],
  ["met5", 0.80, 1324.64], ["met5", 3180.10, 1324.64], ["met5", 0.80, 1351.84], ["met5", 3180.10, 1351.84],
  ["met5", 0.80, 1379.04], ["met5", 3180.10, 1379.04], ["met5", 0.80, 1406.24], ["met5", 3180.10, 1406.24],
  ["met5", 0.80, 1433.44], ["met5", 3180.10, 1433.44], ["met5", 0.80, 1460.64], ["met5", 3180.10, 1460.64],
  ["met5", 0.80, 1487.84], ["met5", 3180.10, 1487.84], ["met5", 0.80, 1515.04], ["met5", 3180.10, 1515.04],
  ["met5", 0.80, 1542.24], ["met5", 3180.10, 1542.24], ["met5", 0.80, 1569.44], ["met5", 3180.10, 1569.44],
  ["met5", 0.80, 1596.64], ["met5", 3180.10, 1596.64], ["met5", 0.80, 1623.84], ["met5", 3180.10, 1623.84],
  ["met5", 0.80, 1651.04], ["met5", 3180.10, 1651.04], ["met5", 0.80, 1678.24], ["met5", 3180.10, 1678.24],
  ["met5", 0.80, 1705.44], ["met5", 3180.10, 1705.44], ["met5", 0.80, 1732.64], ["met5", 3180.10, 1732.64],
  ["met5", 0.80, 1759.84], ["met5", 3180.10, 1759.84], ["met5", 0.80, 1787.04], ["met5", 3180.10, 1787.04],
  ["met5", 0.80, 1814.24], ["met5", 3180.10, 1814.24], ["met5", 0.80, 1841.44], ["met5", 3180.10, 1841.44],
  ["met5", 0.80, 1868.64], ["met5", 3180.10, 1868.64], ["met5", 0.80, 1895.84], ["met5", 3180.10, 1895.84],
  ["met5", 0.80, 1923.04], ["met5", 3180.10, 1923.04], ["met5", 0.80, 1950.24], ["met5", 3180.10, 1950.24],
  ["met5", 0.80, 1977.44], ["met5", 3180.10, 1977.44],
]
