column,row,cells,macro_percent
0,0,0,74.8
0,1,0,84.2
0,2,0,84.2
0,3,0,84.2
0,4,1311,32.1
0,5,675,54.6
0,6,0,84.2
0,7,0,84.2
0,8,0,84.2
0,9,0,84.2
0,10,1635,9.2
0,11,0,74.2
0,12,0,84.2
0,13,0,84.2
0,14,0,84.2
0,15,0,73.8
1,0,0,80.2
1,1,0,90.3
1,2,0,90.3
1,3,0,90.3
1,4,1585,34.4
1,5,784,64.8
1,6,0,100.0
1,7,0,100.0
1,8,0,100.0
1,9,0,100.0
1,10,1487,10.9
1,11,0,88.1
1,12,0,100.0
1,13,0,100.0
1,14,0,100.0
1,15,0,87.6
2,0,1722,23.2
2,1,2035,26.2
2,2,1926,26.2
2,3,1958,26.2
2,4,2537,10.0
2,5,741,64.8
2,6,0,100.0
2,7,0,100.0
2,8,0,100.0
2,9,0,100.0
2,10,1504,10.9
2,11,0,88.1
2,12,0,100.0
2,13,0,100.0
2,14,0,100.0
2,15,0,87.6
3,0,0,88.8
3,1,0,100.0
3,2,0,100.0
3,3,0,100.0
3,4,880,38.1
3,5,987,40.7
3,6,828,62.9
3,7,822,62.9
3,8,795,62.9
3,9,826,62.9
3,10,1515,6.9
3,11,784,55.4
3,12,831,62.9
3,13,810,62.9
3,14,838,62.9
3,15,729,55.1
4,0,1126,43.0
4,1,1061,48.4
4,2,543,48.4
4,3,1036,48.4
4,4,1216,18.5
4,5,1521,0.0
4,6,1749,0.0
4,7,2066,0.0
4,8,1978,0.0
4,9,2063,0.0
4,10,2165,0.0
4,11,2094,0.0
4,12,2073,0.0
4,13,1638,0.0
4,14,1494,0.0
4,15,1643,0.0
5,0,1393,0.0
5,1,1873,0.0
5,2,1135,0.0
5,3,2622,0.0
5,4,1885,0.0
5,5,1431,0.0
5,6,1517,0.0
5,7,1817,0.0
5,8,1854,0.0
5,9,1865,0.0
5,10,2096,0.0
5,11,1754,0.0
5,12,1819,0.0
5,13,1451,0.0
5,14,1158,0.0
5,15,1600,0.0
6,0,230,64.4
6,1,344,72.6
6,2,257,72.6
6,3,329,72.6
6,4,818,27.7
6,5,1653,0.0
6,6,1545,0.0
6,7,1625,0.0
6,8,1663,0.0
6,9,2176,0.0
6,10,2094,0.0
6,11,1726,0.0
6,12,1686,0.0
6,13,1589,0.0
6,14,1274,0.0
6,15,2052,0.0
7,0,0,88.8
7,1,0,100.0
7,2,0,100.0
7,3,0,100.0
7,4,1023,38.1
7,5,1719,0.0
7,6,1551,0.0
7,7,1694,0.0
7,8,1662,0.0
7,9,1743,0.0
7,10,1832,0.0
7,11,1796,0.0
7,12,2109,0.0
7,13,1778,0.0
7,14,1385,0.0
7,15,2494,0.0
8,0,1637,14.6
8,1,1978,16.5
8,2,1863,16.5
8,3,1758,16.5
8,4,2510,6.3
8,5,2217,0.0
8,6,1682,0.0
8,7,1638,0.0
8,8,1478,0.0
8,9,1622,0.0
8,10,2256,0.0
8,11,1929,0.0
8,12,2273,0.0
8,13,1957,0.0
8,14,1703,0.0
8,15,2421,0.0
9,0,0,88.8
9,1,0,100.0
9,2,0,100.0
9,3,0,100.0
9,4,869,38.1
9,5,1603,0.0
9,6,1677,0.0
9,7,1531,0.0
9,8,1040,0.0
9,9,565,0.0
9,10,1298,0.0
9,11,1957,0.0
9,12,1863,0.0
9,13,1950,0.0
9,14,1770,0.0
9,15,2350,0.0
10,0,514,53.3
10,1,729,60.0
10,2,726,60.0
10,3,671,60.0
10,4,1375,22.9
10,5,1713,0.0
10,6,1708,0.0
10,7,1547,0.0
10,8,902,0.0
10,9,0,0.0
10,10,810,0.0
10,11,2136,0.0
10,12,2083,0.0
10,13,2153,0.0
10,14,1781,0.0
10,15,1918,0.0
11,0,1824,0.0
11,1,2362,0.0
11,2,2354,0.0
11,3,2285,0.0
11,4,2305,0.0
11,5,1606,0.0
11,6,1537,0.0
11,7,1545,0.0
11,8,1257,0.0
11,9,996,0.0
11,10,1388,0.0
11,11,1859,0.0
11,12,1839,0.0
11,13,1927,0.0
11,14,1673,0.0
11,15,1680,0.0
12,0,504,53.6
12,1,693,60.4
12,2,732,60.4
12,3,702,60.4
12,4,1325,23.0
12,5,1529,0.0
12,6,1553,0.0
12,7,1576,0.0
12,8,1666,0.0
12,9,1827,0.0
12,10,1761,0.0
12,11,1971,0.0
12,12,1798,0.0
12,13,1795,0.0
12,14,1695,0.0
12,15,1724,0.0
13,0,0,88.8
13,1,0,100.0
13,2,0,100.0
13,3,0,100.0
13,4,891,38.1
13,5,1540,0.0
13,6,1487,0.0
13,7,1621,0.0
13,8,1579,0.0
13,9,1517,0.0
13,10,1711,0.0
13,11,1817,0.0
13,12,1951,0.0
13,13,1956,0.0
13,14,1527,0.0
13,15,1683,0.0
14,0,1645,14.6
14,1,2002,16.5
14,2,1890,16.5
14,3,1896,16.5
14,4,2552,6.3
14,5,2207,0.0
14,6,1609,0.0
14,7,1475,0.0
14,8,1991,0.0
14,9,1642,0.0
14,10,1632,0.0
14,11,1649,0.0
14,12,2041,0.0
14,13,2261,0.0
14,14,2056,0.0
14,15,2274,0.0
15,0,0,88.8
15,1,0,100.0
15,2,0,100.0
15,3,0,100.0
15,4,1025,38.1
15,5,1780,0.0
15,6,1402,0.0
15,7,1568,0.0
15,8,1860,0.0
15,9,1615,0.0
15,10,1874,0.0
15,11,1667,0.0
15,12,1797,0.0
15,13,1619,0.0
15,14,3246,0.0
15,15,2823,0.0
16,0,342,64.1
16,1,387,72.2
16,2,272,72.2
16,3,349,72.2
16,4,897,27.5
16,5,1644,0.0
16,6,1538,0.0
16,7,1681,0.0
16,8,1945,0.0
16,9,1594,0.0
16,10,1920,0.0
16,11,2083,0.0
16,12,1689,0.0
16,13,1420,0.0
16,14,3183,0.0
16,15,2817,0.0
17,0,2281,0.0
17,1,2118,0.0
17,2,1122,0.0
17,3,1729,0.0
17,4,1656,0.0
17,5,1442,0.0
17,6,1394,0.0
17,7,1904,0.0
17,8,1933,0.0
17,9,1882,0.0
17,10,1822,0.0
17,11,2181,0.0
17,12,1441,0.0
17,13,1391,0.0
17,14,3099,0.0
17,15,2832,0.0
18,0,1111,43.3
18,1,1034,48.7
18,2,554,48.7
18,3,695,48.7
18,4,1202,18.6
18,5,1529,0.0
18,6,1299,0.0
18,7,1872,0.0
18,8,1847,0.0
18,9,1889,0.0
18,10,1733,0.0
18,11,2297,0.0
18,12,1391,0.0
18,13,1197,0.0
18,14,2968,0.0
18,15,2818,0.0
19,0,0,88.8
19,1,0,100.0
19,2,0,100.0
19,3,0,100.0
19,4,935,38.1
19,5,1705,0.0
19,6,1241,0.0
19,7,1870,0.0
19,8,2073,0.0
19,9,2000,0.0
19,10,1910,0.0
19,11,2643,0.0
19,12,1663,0.0
19,13,1575,0.0
19,14,2870,0.0
19,15,2820,0.0
20,0,1722,22.9
20,1,2026,25.8
20,2,1922,25.8
20,3,1956,25.8
20,4,2590,9.8
20,5,2265,0.0
20,6,1078,0.0
20,7,1832,0.0
20,8,1935,0.0
20,9,1873,0.0
20,10,1745,0.0
20,11,2419,0.0
20,12,1526,0.0
20,13,1466,0.0
20,14,2970,0.0
20,15,2812,0.0
21,0,0,80.5
21,1,0,90.7
21,2,0,90.7
21,3,0,90.7
21,4,1366,34.6
21,5,2024,0.0
21,6,1393,0.0
21,7,1702,0.0
21,8,1908,0.0
21,9,1844,0.0
21,10,1634,0.0
21,11,2626,0.0
21,12,2712,0.0
21,13,2487,0.0
21,14,3268,0.0
21,15,2846,0.0
22,0,0,74.5
22,1,0,83.9
22,2,0,83.9
22,3,0,83.9
22,4,1118,32.0
22,5,1460,0.0
22,6,1210,0.0
22,7,1508,0.0
22,8,1881,0.0
22,9,1678,0.0
22,10,1816,0.0
22,11,2480,0.0
22,12,2774,0.0
22,13,2661,0.0
22,14,2775,0.0
22,15,2361,0.0
