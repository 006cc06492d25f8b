# Written by flow/sky130/power_sources.tcl (make power-sources) from the power grid stage
[power]
sources.VDD = [["met5", 1.0, 89.76], ["met5", 2940.95, 89.76], ["met5", 1.0, 157.76], ["met5", 2940.95, 157.76], ["met5", 1.0, 225.76], ["met5", 2940.95, 225.76], ["met5", 1.0, 293.76], ["met5", 2940.95, 293.76], ["met5", 1.0, 361.76], ["met5", 2940.95, 361.76], ["met5", 1.0, 429.76], ["met5", 2940.95, 429.76], ["met5", 1.0, 497.76], ["met5", 2940.95, 497.76], ["met5", 1.0, 565.76], ["met5", 2940.95, 565.76], ["met5", 1.0, 633.76], ["met5", 2940.95, 633.76], ["met5", 1.0, 701.76], ["met5", 2940.95, 701.76], ["met5", 1.0, 769.76], ["met5", 2940.95, 769.76], ["met5", 1.0, 837.76], ["met5", 2940.95, 837.76], ["met5", 1.0, 905.76], ["met5", 2940.95, 905.76], ["met5", 1.0, 973.76], ["met5", 2940.95, 973.76], ["met5", 1.0, 1041.76], ["met5", 2940.95, 1041.76], ["met5", 1.0, 1109.76], ["met5", 2940.95, 1109.76], ["met5", 1.0, 1177.76], ["met5", 2940.95, 1177.76], ["met5", 1.0, 1245.76], ["met5", 2940.95, 1245.76], ["met5", 1.0, 1313.76], ["met5", 2940.95, 1313.76], ["met5", 1.0, 1381.76], ["met5", 2940.95, 1381.76], ["met5", 1.0, 1449.76], ["met5", 2940.95, 1449.76], ["met5", 1.0, 1517.76], ["met5", 2940.95, 1517.76], ["met5", 1.0, 1585.76], ["met5", 2940.95, 1585.76], ["met5", 1.0, 1653.76], ["met5", 2940.95, 1653.76], ["met5", 1.0, 1721.76], ["met5", 2940.95, 1721.76], ["met5", 1.0, 1789.76], ["met5", 2940.95, 1789.76]]
sources.VSS = [["met5", 1.0, 55.76], ["met5", 2940.95, 55.76], ["met5", 1.0, 123.76], ["met5", 2940.95, 123.76], ["met5", 1.0, 191.76], ["met5", 2940.95, 191.76], ["met5", 1.0, 259.76], ["met5", 2940.95, 259.76], ["met5", 1.0, 327.76], ["met5", 2940.95, 327.76], ["met5", 1.0, 395.76], ["met5", 2940.95, 395.76], ["met5", 1.0, 463.76], ["met5", 2940.95, 463.76], ["met5", 1.0, 531.76], ["met5", 2940.95, 531.76], ["met5", 1.0, 599.76], ["met5", 2940.95, 599.76], ["met5", 1.0, 667.76], ["met5", 2940.95, 667.76], ["met5", 1.0, 735.76], ["met5", 2940.95, 735.76], ["met5", 1.0, 803.76], ["met5", 2940.95, 803.76], ["met5", 1.0, 871.76], ["met5", 2940.95, 871.76], ["met5", 1.0, 939.76], ["met5", 2940.95, 939.76], ["met5", 1.0, 1007.76], ["met5", 2940.95, 1007.76], ["met5", 1.0, 1075.76], ["met5", 2940.95, 1075.76], ["met5", 1.0, 1143.76], ["met5", 2940.95, 1143.76], ["met5", 1.0, 1211.76], ["met5", 2940.95, 1211.76], ["met5", 1.0, 1279.76], ["met5", 2940.95, 1279.76], ["met5", 1.0, 1347.76], ["met5", 2940.95, 1347.76], ["met5", 1.0, 1415.76], ["met5", 2940.95, 1415.76], ["met5", 1.0, 1483.76], ["met5", 2940.95, 1483.76], ["met5", 1.0, 1551.76], ["met5", 2940.95, 1551.76], ["met5", 1.0, 1619.76], ["met5", 2940.95, 1619.76], ["met5", 1.0, 1687.76], ["met5", 2940.95, 1687.76], ["met5", 1.0, 1755.76], ["met5", 2940.95, 1755.76]]
