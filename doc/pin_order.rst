.. ---------------------------------------------------------------------------
.. pin_order.rst  Pin order of stonechat_hpu, generated
.. ---------------------------------------------------------------------------

.. This file is written by scripts/pin_table.py from the placed design.

============================
STONECHAT-HPU Pin Order
============================

The pins of stonechat_hpu are listed below by edge, in order along it.
South and north pins run from west to east, west and east pins from
south to north. Positions are pin centres in um from the die's lower left
corner. Both revisions keep this order.

1. South Edge
=============

The south edge holds 99 pins.

=====  ==================  =======  =========  =========
Order  Port                Layer         x um       y um
=====  ==================  =======  =========  =========
1      tdc_valid[0]        Metal2     235.680      0.360
2      tdc_zone[0]         Metal2     237.600      0.360
3      tdc_zone[1]         Metal2     239.520      0.360
4      tdc_zone[2]         Metal2     241.440      0.360
5      tdc_zone[3]         Metal2     243.360      0.360
6      tdc_zone[4]         Metal2     245.280      0.360
7      tdc_zone[5]         Metal2     247.200      0.360
8      tdc_zone[6]         Metal2     249.120      0.360
9      tdc_time[0]         Metal2     251.040      0.360
10     tdc_time[1]         Metal2     252.960      0.360
11     tdc_time[2]         Metal2     254.880      0.360
12     tdc_time[3]         Metal2     256.800      0.360
13     tdc_time[4]         Metal2     258.720      0.360
14     tdc_time[5]         Metal2     260.640      0.360
15     tdc_time[6]         Metal2     262.560      0.360
16     tdc_time[7]         Metal2     264.480      0.360
17     tdc_time[8]         Metal2     266.400      0.360
18     tdc_time[9]         Metal2     268.320      0.360
19     tdc_time[10]        Metal2     270.240      0.360
20     tdc_time[11]        Metal2     272.160      0.360
21     tdc_gate[0]         Metal2     274.080      0.360
22     tdc_valid[1]        Metal2     730.080      0.360
23     tdc_zone[7]         Metal2     732.000      0.360
24     tdc_zone[8]         Metal2     733.920      0.360
25     tdc_zone[9]         Metal2     735.840      0.360
26     tdc_zone[10]        Metal2     737.760      0.360
27     tdc_zone[11]        Metal2     739.680      0.360
28     tdc_zone[12]        Metal2     741.600      0.360
29     tdc_zone[13]        Metal2     743.520      0.360
30     tdc_time[12]        Metal2     745.440      0.360
31     tdc_time[13]        Metal2     747.360      0.360
32     tdc_time[14]        Metal2     749.280      0.360
33     tdc_time[15]        Metal2     751.200      0.360
34     tdc_time[16]        Metal2     753.120      0.360
35     tdc_time[17]        Metal2     755.040      0.360
36     tdc_time[18]        Metal2     756.960      0.360
37     tdc_time[19]        Metal2     758.880      0.360
38     tdc_time[20]        Metal2     760.800      0.360
39     tdc_time[21]        Metal2     762.720      0.360
40     tdc_time[22]        Metal2     764.640      0.360
41     tdc_time[23]        Metal2     766.560      0.360
42     tdc_gate[1]         Metal2     768.480      0.360
43     tdc_gate_start[0]   Metal2     983.520      0.360
44     tdc_gate_start[1]   Metal2     985.440      0.360
45     tdc_gate_start[2]   Metal2     987.360      0.360
46     tdc_gate_start[3]   Metal2     989.280      0.360
47     tdc_gate_start[4]   Metal2     991.200      0.360
48     tdc_gate_start[5]   Metal2     993.120      0.360
49     rst_n               Metal2     995.040      0.360
50     clk                 Metal2     996.960      0.360
51     tdc_marker          Metal2     998.880      0.360
52     tdc_gate_start[6]   Metal2    1000.800      0.360
53     tdc_gate_start[7]   Metal2    1002.720      0.360
54     tdc_gate_start[8]   Metal2    1004.640      0.360
55     tdc_gate_start[9]   Metal2    1006.560      0.360
56     tdc_gate_start[10]  Metal2    1008.480      0.360
57     tdc_gate_start[11]  Metal2    1010.400      0.360
58     tdc_valid[2]        Metal2    1224.960      0.360
59     tdc_zone[14]        Metal2    1226.880      0.360
60     tdc_zone[15]        Metal2    1228.800      0.360
61     tdc_zone[16]        Metal2    1230.720      0.360
62     tdc_zone[17]        Metal2    1232.640      0.360
63     tdc_zone[18]        Metal2    1234.560      0.360
64     tdc_zone[19]        Metal2    1236.480      0.360
65     tdc_zone[20]        Metal2    1238.400      0.360
66     tdc_time[24]        Metal2    1240.320      0.360
67     tdc_time[25]        Metal2    1242.240      0.360
68     tdc_time[26]        Metal2    1244.160      0.360
69     tdc_time[27]        Metal2    1246.080      0.360
70     tdc_time[28]        Metal2    1248.000      0.360
71     tdc_time[29]        Metal2    1249.920      0.360
72     tdc_time[30]        Metal2    1251.840      0.360
73     tdc_time[31]        Metal2    1253.760      0.360
74     tdc_time[32]        Metal2    1255.680      0.360
75     tdc_time[33]        Metal2    1257.600      0.360
76     tdc_time[34]        Metal2    1259.520      0.360
77     tdc_time[35]        Metal2    1261.440      0.360
78     tdc_gate[2]         Metal2    1263.360      0.360
79     tdc_valid[3]        Metal2    1719.360      0.360
80     tdc_zone[21]        Metal2    1721.280      0.360
81     tdc_zone[22]        Metal2    1723.200      0.360
82     tdc_zone[23]        Metal2    1725.120      0.360
83     tdc_zone[24]        Metal2    1727.040      0.360
84     tdc_zone[25]        Metal2    1728.960      0.360
85     tdc_zone[26]        Metal2    1730.880      0.360
86     tdc_zone[27]        Metal2    1732.800      0.360
87     tdc_time[36]        Metal2    1734.720      0.360
88     tdc_time[37]        Metal2    1736.640      0.360
89     tdc_time[38]        Metal2    1738.560      0.360
90     tdc_time[39]        Metal2    1740.480      0.360
91     tdc_time[40]        Metal2    1742.400      0.360
92     tdc_time[41]        Metal2    1744.320      0.360
93     tdc_time[42]        Metal2    1746.240      0.360
94     tdc_time[43]        Metal2    1748.160      0.360
95     tdc_time[44]        Metal2    1750.080      0.360
96     tdc_time[45]        Metal2    1752.000      0.360
97     tdc_time[46]        Metal2    1753.920      0.360
98     tdc_time[47]        Metal2    1755.840      0.360
99     tdc_gate[3]         Metal2    1757.760      0.360
=====  ==================  =======  =========  =========

2. North Edge
=============

The north edge holds 72 pins.

=====  ============  =======  =========  =========
Order  Port          Layer         x um       y um
=====  ============  =======  =========  =========
1      cmd_valid     Metal2     896.640   1216.800
2      cmd_ready     Metal2     898.560   1216.800
3      cmd_last      Metal2     900.480   1216.800
4      cmd_data[0]   Metal2     902.400   1216.800
5      cmd_data[1]   Metal2     904.320   1216.800
6      cmd_data[2]   Metal2     906.240   1216.800
7      cmd_data[3]   Metal2     908.160   1216.800
8      cmd_data[4]   Metal2     910.080   1216.800
9      cmd_data[5]   Metal2     912.000   1216.800
10     cmd_data[6]   Metal2     913.920   1216.800
11     cmd_data[7]   Metal2     915.840   1216.800
12     cmd_data[8]   Metal2     917.760   1216.800
13     cmd_data[9]   Metal2     919.680   1216.800
14     cmd_data[10]  Metal2     921.600   1216.800
15     cmd_data[11]  Metal2     923.520   1216.800
16     cmd_data[12]  Metal2     925.440   1216.800
17     cmd_data[13]  Metal2     927.360   1216.800
18     cmd_data[14]  Metal2     929.280   1216.800
19     cmd_data[15]  Metal2     931.200   1216.800
20     cmd_data[16]  Metal2     933.120   1216.800
21     cmd_data[17]  Metal2     935.040   1216.800
22     cmd_data[18]  Metal2     936.960   1216.800
23     cmd_data[19]  Metal2     938.880   1216.800
24     cmd_data[20]  Metal2     940.800   1216.800
25     cmd_data[21]  Metal2     942.720   1216.800
26     cmd_data[22]  Metal2     944.640   1216.800
27     cmd_data[23]  Metal2     946.560   1216.800
28     cmd_data[24]  Metal2     948.480   1216.800
29     cmd_data[25]  Metal2     950.400   1216.800
30     cmd_data[26]  Metal2     952.320   1216.800
31     cmd_data[27]  Metal2     954.240   1216.800
32     cmd_data[28]  Metal2     956.160   1216.800
33     cmd_data[29]  Metal2     958.080   1216.800
34     cmd_data[30]  Metal2     960.000   1216.800
35     cmd_data[31]  Metal2     961.920   1216.800
36     rd_clk        Metal2    1029.600   1216.800
37     rd_rst_n      Metal2    1031.520   1216.800
38     res_valid     Metal2    1033.440   1216.800
39     res_ready     Metal2    1035.360   1216.800
40     res_last      Metal2    1037.280   1216.800
41     res_data[0]   Metal2    1039.200   1216.800
42     res_data[1]   Metal2    1041.120   1216.800
43     res_data[2]   Metal2    1043.040   1216.800
44     res_data[3]   Metal2    1044.960   1216.800
45     res_data[4]   Metal2    1046.880   1216.800
46     res_data[5]   Metal2    1048.800   1216.800
47     res_data[6]   Metal2    1050.720   1216.800
48     res_data[7]   Metal2    1052.640   1216.800
49     res_data[8]   Metal2    1054.560   1216.800
50     res_data[9]   Metal2    1056.480   1216.800
51     res_data[10]  Metal2    1058.400   1216.800
52     res_data[11]  Metal2    1060.320   1216.800
53     res_data[12]  Metal2    1062.240   1216.800
54     res_data[13]  Metal2    1064.160   1216.800
55     res_data[14]  Metal2    1066.080   1216.800
56     res_data[15]  Metal2    1068.000   1216.800
57     res_data[16]  Metal2    1069.920   1216.800
58     res_data[17]  Metal2    1071.840   1216.800
59     res_data[18]  Metal2    1073.760   1216.800
60     res_data[19]  Metal2    1075.680   1216.800
61     res_data[20]  Metal2    1077.600   1216.800
62     res_data[21]  Metal2    1079.520   1216.800
63     res_data[22]  Metal2    1081.440   1216.800
64     res_data[23]  Metal2    1083.360   1216.800
65     res_data[24]  Metal2    1085.280   1216.800
66     res_data[25]  Metal2    1087.200   1216.800
67     res_data[26]  Metal2    1089.120   1216.800
68     res_data[27]  Metal2    1091.040   1216.800
69     res_data[28]  Metal2    1092.960   1216.800
70     res_data[29]  Metal2    1094.880   1216.800
71     res_data[30]  Metal2    1096.800   1216.800
72     res_data[31]  Metal2    1098.720   1216.800
=====  ============  =======  =========  =========

3. West Edge
============

The west edge holds 9 pins.

=====  ==========  =======  =========  =========
Order  Port        Layer         x um       y um
=====  ==========  =======  =========  =========
1      scan_en     Metal3       0.360     61.320
2      scan_in[0]  Metal3       0.360     63.000
3      scan_in[1]  Metal3       0.360     64.680
4      scan_in[2]  Metal3       0.360     66.360
5      scan_in[3]  Metal3       0.360     68.040
6      scan_in[4]  Metal3       0.360     69.720
7      scan_in[5]  Metal3       0.360     71.400
8      scan_in[6]  Metal3       0.360     73.080
9      scan_in[7]  Metal3       0.360     74.760
=====  ==========  =======  =========  =========

4. East Edge
============

The east edge holds 8 pins.

=====  ===========  =======  =========  =========
Order  Port         Layer         x um       y um
=====  ===========  =======  =========  =========
1      scan_out[0]  Metal3    1993.080     62.160
2      scan_out[1]  Metal3    1993.080     63.840
3      scan_out[2]  Metal3    1993.080     65.520
4      scan_out[3]  Metal3    1993.080     67.200
5      scan_out[4]  Metal3    1993.080     68.880
6      scan_out[5]  Metal3    1993.080     70.560
7      scan_out[6]  Metal3    1993.080     72.240
8      scan_out[7]  Metal3    1993.080     73.920
=====  ===========  =======  =========  =========
