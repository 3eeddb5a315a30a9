Pin orders
==========

This page is generated from the final DEFs of run r36 (``etrog_rrb``) and run r36 (``rrb_port``) by::

   python3 scripts/pin_list.py etrog_rrb rrb_port --def build/etrog_rrb/final.def --def build/rrb_port/final.def --run r36 --run r36 --rst doc/pin_orders.rst

Rerun the command after a new pin placement rather than editing the tables.

The pins of each level are grouped by interface, each in its order along the edge that
carries it: left to right on a horizontal edge, bottom to top on a vertical one. The
order column counts within the interface. The edge order counts every signal pin of
that edge in the same direction, as the level's pin list (``pins.csv`` in the hand-off)
does. Positions are pin centres in um, and supply pins are left out.

``etrog_rrb``
-------------

The level has 750 signal pins in run r36. Positions are in the top's frame, from the lower-left corner of its bounding box. The notch's inner edges are named notch bottom (y = 205.2 um) and notch left (x = 159.3 um).

===========  ====  =====================================================================
Interface    Pins  Place
===========  ====  =====================================================================
Die port 0   45    45 pins on the bottom edge, M5, from x = 33.372 to 41.820 um
Die port 1   45    45 pins on the bottom edge, M5, from x = 109.404 to 117.852 um
Die port 2   45    45 pins on the bottom edge, M5, from x = 185.436 to 193.884 um
Die port 3   45    45 pins on the bottom edge, M5, from x = 261.468 to 269.916 um
Die port 4   45    45 pins on the bottom edge, M5, from x = 337.500 to 345.948 um
Die port 5   45    45 pins on the bottom edge, M5, from x = 413.532 to 421.980 um
Die port 6   45    45 pins on the top edge, M5, from x = 33.372 to 41.820 um
Die port 7   45    45 pins on the top edge, M5, from x = 109.404 to 117.852 um
Link output  261   261 pins on the notch bottom edge, M5, from x = 160.332 to 210.252 um
Acknowledge  33    33 pins on the notch left edge, M4, from y = 206.220 to 212.364 um
Clock root   1     1 pin on the notch bottom edge, M7, at x = 159.760 um
APB          83    83 pins on the left edge, M4, from y = 181.836 to 201.516 um
Scan         11    11 pins on the left edge, M4, from y = 178.956 to 181.356 um
Core reset   1     1 pin on the left edge, M4, at y = 181.596 um
===========  ====  =====================================================================

Die port 0 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 33.372 to 41.820 um.

=====  ================  ===  =====  ======  ======  ======  ==========
Order  Pin               Dir  Layer  x (um)  y (um)  Edge    Edge order
=====  ================  ===  =====  ======  ======  ======  ==========
1      ``dp0_valid``     in   M5     33.372  0.117   bottom  1
2      ``dp0_ready``     out  M5     33.564  0.117   bottom  2
3      ``dp0_first``     in   M5     33.756  0.117   bottom  3
4      ``dp0_last``      in   M5     33.948  0.117   bottom  4
5      ``dp0_die``       in   M5     34.140  0.117   bottom  5
6      ``dp0_tag[0]``    in   M5     34.332  0.117   bottom  6
7      ``dp0_tag[1]``    in   M5     34.524  0.117   bottom  7
8      ``dp0_tag[2]``    in   M5     34.716  0.117   bottom  8
9      ``dp0_tag[3]``    in   M5     34.908  0.117   bottom  9
10     ``dp0_tag[4]``    in   M5     35.100  0.117   bottom  10
11     ``dp0_tag[5]``    in   M5     35.292  0.117   bottom  11
12     ``dp0_tag[6]``    in   M5     35.484  0.117   bottom  12
13     ``dp0_tag[7]``    in   M5     35.676  0.117   bottom  13
14     ``dp0_data[0]``   in   M5     35.868  0.117   bottom  14
15     ``dp0_data[1]``   in   M5     36.060  0.117   bottom  15
16     ``dp0_data[2]``   in   M5     36.252  0.117   bottom  16
17     ``dp0_data[3]``   in   M5     36.444  0.117   bottom  17
18     ``dp0_data[4]``   in   M5     36.636  0.117   bottom  18
19     ``dp0_data[5]``   in   M5     36.828  0.117   bottom  19
20     ``dp0_data[6]``   in   M5     37.020  0.117   bottom  20
21     ``dp0_data[7]``   in   M5     37.212  0.117   bottom  21
22     ``dp0_data[8]``   in   M5     37.404  0.117   bottom  22
23     ``dp0_data[9]``   in   M5     37.596  0.117   bottom  23
24     ``dp0_data[10]``  in   M5     37.788  0.117   bottom  24
25     ``dp0_data[11]``  in   M5     37.980  0.117   bottom  25
26     ``dp0_data[12]``  in   M5     38.172  0.117   bottom  26
27     ``dp0_data[13]``  in   M5     38.364  0.117   bottom  27
28     ``dp0_data[14]``  in   M5     38.556  0.117   bottom  28
29     ``dp0_data[15]``  in   M5     38.748  0.117   bottom  29
30     ``dp0_data[16]``  in   M5     38.940  0.117   bottom  30
31     ``dp0_data[17]``  in   M5     39.132  0.117   bottom  31
32     ``dp0_data[18]``  in   M5     39.324  0.117   bottom  32
33     ``dp0_data[19]``  in   M5     39.516  0.117   bottom  33
34     ``dp0_data[20]``  in   M5     39.708  0.117   bottom  34
35     ``dp0_data[21]``  in   M5     39.900  0.117   bottom  35
36     ``dp0_data[22]``  in   M5     40.092  0.117   bottom  36
37     ``dp0_data[23]``  in   M5     40.284  0.117   bottom  37
38     ``dp0_data[24]``  in   M5     40.476  0.117   bottom  38
39     ``dp0_data[25]``  in   M5     40.668  0.117   bottom  39
40     ``dp0_data[26]``  in   M5     40.860  0.117   bottom  40
41     ``dp0_data[27]``  in   M5     41.052  0.117   bottom  41
42     ``dp0_data[28]``  in   M5     41.244  0.117   bottom  42
43     ``dp0_data[29]``  in   M5     41.436  0.117   bottom  43
44     ``dp0_data[30]``  in   M5     41.628  0.117   bottom  44
45     ``dp0_data[31]``  in   M5     41.820  0.117   bottom  45
=====  ================  ===  =====  ======  ======  ======  ==========

Die port 1 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 109.404 to 117.852 um.

=====  ================  ===  =====  =======  ======  ======  ==========
Order  Pin               Dir  Layer  x (um)   y (um)  Edge    Edge order
=====  ================  ===  =====  =======  ======  ======  ==========
1      ``dp1_valid``     in   M5     109.404  0.117   bottom  46
2      ``dp1_ready``     out  M5     109.596  0.117   bottom  47
3      ``dp1_first``     in   M5     109.788  0.117   bottom  48
4      ``dp1_last``      in   M5     109.980  0.117   bottom  49
5      ``dp1_die``       in   M5     110.172  0.117   bottom  50
6      ``dp1_tag[0]``    in   M5     110.364  0.117   bottom  51
7      ``dp1_tag[1]``    in   M5     110.556  0.117   bottom  52
8      ``dp1_tag[2]``    in   M5     110.748  0.117   bottom  53
9      ``dp1_tag[3]``    in   M5     110.940  0.117   bottom  54
10     ``dp1_tag[4]``    in   M5     111.132  0.117   bottom  55
11     ``dp1_tag[5]``    in   M5     111.324  0.117   bottom  56
12     ``dp1_tag[6]``    in   M5     111.516  0.117   bottom  57
13     ``dp1_tag[7]``    in   M5     111.708  0.117   bottom  58
14     ``dp1_data[0]``   in   M5     111.900  0.117   bottom  59
15     ``dp1_data[1]``   in   M5     112.092  0.117   bottom  60
16     ``dp1_data[2]``   in   M5     112.284  0.117   bottom  61
17     ``dp1_data[3]``   in   M5     112.476  0.117   bottom  62
18     ``dp1_data[4]``   in   M5     112.668  0.117   bottom  63
19     ``dp1_data[5]``   in   M5     112.860  0.117   bottom  64
20     ``dp1_data[6]``   in   M5     113.052  0.117   bottom  65
21     ``dp1_data[7]``   in   M5     113.244  0.117   bottom  66
22     ``dp1_data[8]``   in   M5     113.436  0.117   bottom  67
23     ``dp1_data[9]``   in   M5     113.628  0.117   bottom  68
24     ``dp1_data[10]``  in   M5     113.820  0.117   bottom  69
25     ``dp1_data[11]``  in   M5     114.012  0.117   bottom  70
26     ``dp1_data[12]``  in   M5     114.204  0.117   bottom  71
27     ``dp1_data[13]``  in   M5     114.396  0.117   bottom  72
28     ``dp1_data[14]``  in   M5     114.588  0.117   bottom  73
29     ``dp1_data[15]``  in   M5     114.780  0.117   bottom  74
30     ``dp1_data[16]``  in   M5     114.972  0.117   bottom  75
31     ``dp1_data[17]``  in   M5     115.164  0.117   bottom  76
32     ``dp1_data[18]``  in   M5     115.356  0.117   bottom  77
33     ``dp1_data[19]``  in   M5     115.548  0.117   bottom  78
34     ``dp1_data[20]``  in   M5     115.740  0.117   bottom  79
35     ``dp1_data[21]``  in   M5     115.932  0.117   bottom  80
36     ``dp1_data[22]``  in   M5     116.124  0.117   bottom  81
37     ``dp1_data[23]``  in   M5     116.316  0.117   bottom  82
38     ``dp1_data[24]``  in   M5     116.508  0.117   bottom  83
39     ``dp1_data[25]``  in   M5     116.700  0.117   bottom  84
40     ``dp1_data[26]``  in   M5     116.892  0.117   bottom  85
41     ``dp1_data[27]``  in   M5     117.084  0.117   bottom  86
42     ``dp1_data[28]``  in   M5     117.276  0.117   bottom  87
43     ``dp1_data[29]``  in   M5     117.468  0.117   bottom  88
44     ``dp1_data[30]``  in   M5     117.660  0.117   bottom  89
45     ``dp1_data[31]``  in   M5     117.852  0.117   bottom  90
=====  ================  ===  =====  =======  ======  ======  ==========

Die port 2 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 185.436 to 193.884 um.

=====  ================  ===  =====  =======  ======  ======  ==========
Order  Pin               Dir  Layer  x (um)   y (um)  Edge    Edge order
=====  ================  ===  =====  =======  ======  ======  ==========
1      ``dp2_valid``     in   M5     185.436  0.117   bottom  91
2      ``dp2_ready``     out  M5     185.628  0.117   bottom  92
3      ``dp2_first``     in   M5     185.820  0.117   bottom  93
4      ``dp2_last``      in   M5     186.012  0.117   bottom  94
5      ``dp2_die``       in   M5     186.204  0.117   bottom  95
6      ``dp2_tag[0]``    in   M5     186.396  0.117   bottom  96
7      ``dp2_tag[1]``    in   M5     186.588  0.117   bottom  97
8      ``dp2_tag[2]``    in   M5     186.780  0.117   bottom  98
9      ``dp2_tag[3]``    in   M5     186.972  0.117   bottom  99
10     ``dp2_tag[4]``    in   M5     187.164  0.117   bottom  100
11     ``dp2_tag[5]``    in   M5     187.356  0.117   bottom  101
12     ``dp2_tag[6]``    in   M5     187.548  0.117   bottom  102
13     ``dp2_tag[7]``    in   M5     187.740  0.117   bottom  103
14     ``dp2_data[0]``   in   M5     187.932  0.117   bottom  104
15     ``dp2_data[1]``   in   M5     188.124  0.117   bottom  105
16     ``dp2_data[2]``   in   M5     188.316  0.117   bottom  106
17     ``dp2_data[3]``   in   M5     188.508  0.117   bottom  107
18     ``dp2_data[4]``   in   M5     188.700  0.117   bottom  108
19     ``dp2_data[5]``   in   M5     188.892  0.117   bottom  109
20     ``dp2_data[6]``   in   M5     189.084  0.117   bottom  110
21     ``dp2_data[7]``   in   M5     189.276  0.117   bottom  111
22     ``dp2_data[8]``   in   M5     189.468  0.117   bottom  112
23     ``dp2_data[9]``   in   M5     189.660  0.117   bottom  113
24     ``dp2_data[10]``  in   M5     189.852  0.117   bottom  114
25     ``dp2_data[11]``  in   M5     190.044  0.117   bottom  115
26     ``dp2_data[12]``  in   M5     190.236  0.117   bottom  116
27     ``dp2_data[13]``  in   M5     190.428  0.117   bottom  117
28     ``dp2_data[14]``  in   M5     190.620  0.117   bottom  118
29     ``dp2_data[15]``  in   M5     190.812  0.117   bottom  119
30     ``dp2_data[16]``  in   M5     191.004  0.117   bottom  120
31     ``dp2_data[17]``  in   M5     191.196  0.117   bottom  121
32     ``dp2_data[18]``  in   M5     191.388  0.117   bottom  122
33     ``dp2_data[19]``  in   M5     191.580  0.117   bottom  123
34     ``dp2_data[20]``  in   M5     191.772  0.117   bottom  124
35     ``dp2_data[21]``  in   M5     191.964  0.117   bottom  125
36     ``dp2_data[22]``  in   M5     192.156  0.117   bottom  126
37     ``dp2_data[23]``  in   M5     192.348  0.117   bottom  127
38     ``dp2_data[24]``  in   M5     192.540  0.117   bottom  128
39     ``dp2_data[25]``  in   M5     192.732  0.117   bottom  129
40     ``dp2_data[26]``  in   M5     192.924  0.117   bottom  130
41     ``dp2_data[27]``  in   M5     193.116  0.117   bottom  131
42     ``dp2_data[28]``  in   M5     193.308  0.117   bottom  132
43     ``dp2_data[29]``  in   M5     193.500  0.117   bottom  133
44     ``dp2_data[30]``  in   M5     193.692  0.117   bottom  134
45     ``dp2_data[31]``  in   M5     193.884  0.117   bottom  135
=====  ================  ===  =====  =======  ======  ======  ==========

Die port 3 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 261.468 to 269.916 um.

=====  ================  ===  =====  =======  ======  ======  ==========
Order  Pin               Dir  Layer  x (um)   y (um)  Edge    Edge order
=====  ================  ===  =====  =======  ======  ======  ==========
1      ``dp3_valid``     in   M5     261.468  0.117   bottom  136
2      ``dp3_ready``     out  M5     261.660  0.117   bottom  137
3      ``dp3_first``     in   M5     261.852  0.117   bottom  138
4      ``dp3_last``      in   M5     262.044  0.117   bottom  139
5      ``dp3_die``       in   M5     262.236  0.117   bottom  140
6      ``dp3_tag[0]``    in   M5     262.428  0.117   bottom  141
7      ``dp3_tag[1]``    in   M5     262.620  0.117   bottom  142
8      ``dp3_tag[2]``    in   M5     262.812  0.117   bottom  143
9      ``dp3_tag[3]``    in   M5     263.004  0.117   bottom  144
10     ``dp3_tag[4]``    in   M5     263.196  0.117   bottom  145
11     ``dp3_tag[5]``    in   M5     263.388  0.117   bottom  146
12     ``dp3_tag[6]``    in   M5     263.580  0.117   bottom  147
13     ``dp3_tag[7]``    in   M5     263.772  0.117   bottom  148
14     ``dp3_data[0]``   in   M5     263.964  0.117   bottom  149
15     ``dp3_data[1]``   in   M5     264.156  0.117   bottom  150
16     ``dp3_data[2]``   in   M5     264.348  0.117   bottom  151
17     ``dp3_data[3]``   in   M5     264.540  0.117   bottom  152
18     ``dp3_data[4]``   in   M5     264.732  0.117   bottom  153
19     ``dp3_data[5]``   in   M5     264.924  0.117   bottom  154
20     ``dp3_data[6]``   in   M5     265.116  0.117   bottom  155
21     ``dp3_data[7]``   in   M5     265.308  0.117   bottom  156
22     ``dp3_data[8]``   in   M5     265.500  0.117   bottom  157
23     ``dp3_data[9]``   in   M5     265.692  0.117   bottom  158
24     ``dp3_data[10]``  in   M5     265.884  0.117   bottom  159
25     ``dp3_data[11]``  in   M5     266.076  0.117   bottom  160
26     ``dp3_data[12]``  in   M5     266.268  0.117   bottom  161
27     ``dp3_data[13]``  in   M5     266.460  0.117   bottom  162
28     ``dp3_data[14]``  in   M5     266.652  0.117   bottom  163
29     ``dp3_data[15]``  in   M5     266.844  0.117   bottom  164
30     ``dp3_data[16]``  in   M5     267.036  0.117   bottom  165
31     ``dp3_data[17]``  in   M5     267.228  0.117   bottom  166
32     ``dp3_data[18]``  in   M5     267.420  0.117   bottom  167
33     ``dp3_data[19]``  in   M5     267.612  0.117   bottom  168
34     ``dp3_data[20]``  in   M5     267.804  0.117   bottom  169
35     ``dp3_data[21]``  in   M5     267.996  0.117   bottom  170
36     ``dp3_data[22]``  in   M5     268.188  0.117   bottom  171
37     ``dp3_data[23]``  in   M5     268.380  0.117   bottom  172
38     ``dp3_data[24]``  in   M5     268.572  0.117   bottom  173
39     ``dp3_data[25]``  in   M5     268.764  0.117   bottom  174
40     ``dp3_data[26]``  in   M5     268.956  0.117   bottom  175
41     ``dp3_data[27]``  in   M5     269.148  0.117   bottom  176
42     ``dp3_data[28]``  in   M5     269.340  0.117   bottom  177
43     ``dp3_data[29]``  in   M5     269.532  0.117   bottom  178
44     ``dp3_data[30]``  in   M5     269.724  0.117   bottom  179
45     ``dp3_data[31]``  in   M5     269.916  0.117   bottom  180
=====  ================  ===  =====  =======  ======  ======  ==========

Die port 4 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 337.500 to 345.948 um.

=====  ================  ===  =====  =======  ======  ======  ==========
Order  Pin               Dir  Layer  x (um)   y (um)  Edge    Edge order
=====  ================  ===  =====  =======  ======  ======  ==========
1      ``dp4_valid``     in   M5     337.500  0.117   bottom  181
2      ``dp4_ready``     out  M5     337.692  0.117   bottom  182
3      ``dp4_first``     in   M5     337.884  0.117   bottom  183
4      ``dp4_last``      in   M5     338.076  0.117   bottom  184
5      ``dp4_die``       in   M5     338.268  0.117   bottom  185
6      ``dp4_tag[0]``    in   M5     338.460  0.117   bottom  186
7      ``dp4_tag[1]``    in   M5     338.652  0.117   bottom  187
8      ``dp4_tag[2]``    in   M5     338.844  0.117   bottom  188
9      ``dp4_tag[3]``    in   M5     339.036  0.117   bottom  189
10     ``dp4_tag[4]``    in   M5     339.228  0.117   bottom  190
11     ``dp4_tag[5]``    in   M5     339.420  0.117   bottom  191
12     ``dp4_tag[6]``    in   M5     339.612  0.117   bottom  192
13     ``dp4_tag[7]``    in   M5     339.804  0.117   bottom  193
14     ``dp4_data[0]``   in   M5     339.996  0.117   bottom  194
15     ``dp4_data[1]``   in   M5     340.188  0.117   bottom  195
16     ``dp4_data[2]``   in   M5     340.380  0.117   bottom  196
17     ``dp4_data[3]``   in   M5     340.572  0.117   bottom  197
18     ``dp4_data[4]``   in   M5     340.764  0.117   bottom  198
19     ``dp4_data[5]``   in   M5     340.956  0.117   bottom  199
20     ``dp4_data[6]``   in   M5     341.148  0.117   bottom  200
21     ``dp4_data[7]``   in   M5     341.340  0.117   bottom  201
22     ``dp4_data[8]``   in   M5     341.532  0.117   bottom  202
23     ``dp4_data[9]``   in   M5     341.724  0.117   bottom  203
24     ``dp4_data[10]``  in   M5     341.916  0.117   bottom  204
25     ``dp4_data[11]``  in   M5     342.108  0.117   bottom  205
26     ``dp4_data[12]``  in   M5     342.300  0.117   bottom  206
27     ``dp4_data[13]``  in   M5     342.492  0.117   bottom  207
28     ``dp4_data[14]``  in   M5     342.684  0.117   bottom  208
29     ``dp4_data[15]``  in   M5     342.876  0.117   bottom  209
30     ``dp4_data[16]``  in   M5     343.068  0.117   bottom  210
31     ``dp4_data[17]``  in   M5     343.260  0.117   bottom  211
32     ``dp4_data[18]``  in   M5     343.452  0.117   bottom  212
33     ``dp4_data[19]``  in   M5     343.644  0.117   bottom  213
34     ``dp4_data[20]``  in   M5     343.836  0.117   bottom  214
35     ``dp4_data[21]``  in   M5     344.028  0.117   bottom  215
36     ``dp4_data[22]``  in   M5     344.220  0.117   bottom  216
37     ``dp4_data[23]``  in   M5     344.412  0.117   bottom  217
38     ``dp4_data[24]``  in   M5     344.604  0.117   bottom  218
39     ``dp4_data[25]``  in   M5     344.796  0.117   bottom  219
40     ``dp4_data[26]``  in   M5     344.988  0.117   bottom  220
41     ``dp4_data[27]``  in   M5     345.180  0.117   bottom  221
42     ``dp4_data[28]``  in   M5     345.372  0.117   bottom  222
43     ``dp4_data[29]``  in   M5     345.564  0.117   bottom  223
44     ``dp4_data[30]``  in   M5     345.756  0.117   bottom  224
45     ``dp4_data[31]``  in   M5     345.948  0.117   bottom  225
=====  ================  ===  =====  =======  ======  ======  ==========

Die port 5 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 413.532 to 421.980 um.

=====  ================  ===  =====  =======  ======  ======  ==========
Order  Pin               Dir  Layer  x (um)   y (um)  Edge    Edge order
=====  ================  ===  =====  =======  ======  ======  ==========
1      ``dp5_valid``     in   M5     413.532  0.117   bottom  226
2      ``dp5_ready``     out  M5     413.724  0.117   bottom  227
3      ``dp5_first``     in   M5     413.916  0.117   bottom  228
4      ``dp5_last``      in   M5     414.108  0.117   bottom  229
5      ``dp5_die``       in   M5     414.300  0.117   bottom  230
6      ``dp5_tag[0]``    in   M5     414.492  0.117   bottom  231
7      ``dp5_tag[1]``    in   M5     414.684  0.117   bottom  232
8      ``dp5_tag[2]``    in   M5     414.876  0.117   bottom  233
9      ``dp5_tag[3]``    in   M5     415.068  0.117   bottom  234
10     ``dp5_tag[4]``    in   M5     415.260  0.117   bottom  235
11     ``dp5_tag[5]``    in   M5     415.452  0.117   bottom  236
12     ``dp5_tag[6]``    in   M5     415.644  0.117   bottom  237
13     ``dp5_tag[7]``    in   M5     415.836  0.117   bottom  238
14     ``dp5_data[0]``   in   M5     416.028  0.117   bottom  239
15     ``dp5_data[1]``   in   M5     416.220  0.117   bottom  240
16     ``dp5_data[2]``   in   M5     416.412  0.117   bottom  241
17     ``dp5_data[3]``   in   M5     416.604  0.117   bottom  242
18     ``dp5_data[4]``   in   M5     416.796  0.117   bottom  243
19     ``dp5_data[5]``   in   M5     416.988  0.117   bottom  244
20     ``dp5_data[6]``   in   M5     417.180  0.117   bottom  245
21     ``dp5_data[7]``   in   M5     417.372  0.117   bottom  246
22     ``dp5_data[8]``   in   M5     417.564  0.117   bottom  247
23     ``dp5_data[9]``   in   M5     417.756  0.117   bottom  248
24     ``dp5_data[10]``  in   M5     417.948  0.117   bottom  249
25     ``dp5_data[11]``  in   M5     418.140  0.117   bottom  250
26     ``dp5_data[12]``  in   M5     418.332  0.117   bottom  251
27     ``dp5_data[13]``  in   M5     418.524  0.117   bottom  252
28     ``dp5_data[14]``  in   M5     418.716  0.117   bottom  253
29     ``dp5_data[15]``  in   M5     418.908  0.117   bottom  254
30     ``dp5_data[16]``  in   M5     419.100  0.117   bottom  255
31     ``dp5_data[17]``  in   M5     419.292  0.117   bottom  256
32     ``dp5_data[18]``  in   M5     419.484  0.117   bottom  257
33     ``dp5_data[19]``  in   M5     419.676  0.117   bottom  258
34     ``dp5_data[20]``  in   M5     419.868  0.117   bottom  259
35     ``dp5_data[21]``  in   M5     420.060  0.117   bottom  260
36     ``dp5_data[22]``  in   M5     420.252  0.117   bottom  261
37     ``dp5_data[23]``  in   M5     420.444  0.117   bottom  262
38     ``dp5_data[24]``  in   M5     420.636  0.117   bottom  263
39     ``dp5_data[25]``  in   M5     420.828  0.117   bottom  264
40     ``dp5_data[26]``  in   M5     421.020  0.117   bottom  265
41     ``dp5_data[27]``  in   M5     421.212  0.117   bottom  266
42     ``dp5_data[28]``  in   M5     421.404  0.117   bottom  267
43     ``dp5_data[29]``  in   M5     421.596  0.117   bottom  268
44     ``dp5_data[30]``  in   M5     421.788  0.117   bottom  269
45     ``dp5_data[31]``  in   M5     421.980  0.117   bottom  270
=====  ================  ===  =====  =======  ======  ======  ==========

Die port 6 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the top edge, M5, from x = 33.372 to 41.820 um.

=====  ================  ===  =====  ======  =======  ====  ==========
Order  Pin               Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ================  ===  =====  ======  =======  ====  ==========
1      ``dp6_valid``     in   M5     33.372  380.313  top   1
2      ``dp6_ready``     out  M5     33.564  380.313  top   2
3      ``dp6_first``     in   M5     33.756  380.313  top   3
4      ``dp6_last``      in   M5     33.948  380.313  top   4
5      ``dp6_die``       in   M5     34.140  380.313  top   5
6      ``dp6_tag[0]``    in   M5     34.332  380.313  top   6
7      ``dp6_tag[1]``    in   M5     34.524  380.313  top   7
8      ``dp6_tag[2]``    in   M5     34.716  380.313  top   8
9      ``dp6_tag[3]``    in   M5     34.908  380.313  top   9
10     ``dp6_tag[4]``    in   M5     35.100  380.313  top   10
11     ``dp6_tag[5]``    in   M5     35.292  380.313  top   11
12     ``dp6_tag[6]``    in   M5     35.484  380.313  top   12
13     ``dp6_tag[7]``    in   M5     35.676  380.313  top   13
14     ``dp6_data[0]``   in   M5     35.868  380.313  top   14
15     ``dp6_data[1]``   in   M5     36.060  380.313  top   15
16     ``dp6_data[2]``   in   M5     36.252  380.313  top   16
17     ``dp6_data[3]``   in   M5     36.444  380.313  top   17
18     ``dp6_data[4]``   in   M5     36.636  380.313  top   18
19     ``dp6_data[5]``   in   M5     36.828  380.313  top   19
20     ``dp6_data[6]``   in   M5     37.020  380.313  top   20
21     ``dp6_data[7]``   in   M5     37.212  380.313  top   21
22     ``dp6_data[8]``   in   M5     37.404  380.313  top   22
23     ``dp6_data[9]``   in   M5     37.596  380.313  top   23
24     ``dp6_data[10]``  in   M5     37.788  380.313  top   24
25     ``dp6_data[11]``  in   M5     37.980  380.313  top   25
26     ``dp6_data[12]``  in   M5     38.172  380.313  top   26
27     ``dp6_data[13]``  in   M5     38.364  380.313  top   27
28     ``dp6_data[14]``  in   M5     38.556  380.313  top   28
29     ``dp6_data[15]``  in   M5     38.748  380.313  top   29
30     ``dp6_data[16]``  in   M5     38.940  380.313  top   30
31     ``dp6_data[17]``  in   M5     39.132  380.313  top   31
32     ``dp6_data[18]``  in   M5     39.324  380.313  top   32
33     ``dp6_data[19]``  in   M5     39.516  380.313  top   33
34     ``dp6_data[20]``  in   M5     39.708  380.313  top   34
35     ``dp6_data[21]``  in   M5     39.900  380.313  top   35
36     ``dp6_data[22]``  in   M5     40.092  380.313  top   36
37     ``dp6_data[23]``  in   M5     40.284  380.313  top   37
38     ``dp6_data[24]``  in   M5     40.476  380.313  top   38
39     ``dp6_data[25]``  in   M5     40.668  380.313  top   39
40     ``dp6_data[26]``  in   M5     40.860  380.313  top   40
41     ``dp6_data[27]``  in   M5     41.052  380.313  top   41
42     ``dp6_data[28]``  in   M5     41.244  380.313  top   42
43     ``dp6_data[29]``  in   M5     41.436  380.313  top   43
44     ``dp6_data[30]``  in   M5     41.628  380.313  top   44
45     ``dp6_data[31]``  in   M5     41.820  380.313  top   45
=====  ================  ===  =====  ======  =======  ====  ==========

Die port 7 (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the top edge, M5, from x = 109.404 to 117.852 um.

=====  ================  ===  =====  =======  =======  ====  ==========
Order  Pin               Dir  Layer  x (um)   y (um)   Edge  Edge order
=====  ================  ===  =====  =======  =======  ====  ==========
1      ``dp7_valid``     in   M5     109.404  380.313  top   46
2      ``dp7_ready``     out  M5     109.596  380.313  top   47
3      ``dp7_first``     in   M5     109.788  380.313  top   48
4      ``dp7_last``      in   M5     109.980  380.313  top   49
5      ``dp7_die``       in   M5     110.172  380.313  top   50
6      ``dp7_tag[0]``    in   M5     110.364  380.313  top   51
7      ``dp7_tag[1]``    in   M5     110.556  380.313  top   52
8      ``dp7_tag[2]``    in   M5     110.748  380.313  top   53
9      ``dp7_tag[3]``    in   M5     110.940  380.313  top   54
10     ``dp7_tag[4]``    in   M5     111.132  380.313  top   55
11     ``dp7_tag[5]``    in   M5     111.324  380.313  top   56
12     ``dp7_tag[6]``    in   M5     111.516  380.313  top   57
13     ``dp7_tag[7]``    in   M5     111.708  380.313  top   58
14     ``dp7_data[0]``   in   M5     111.900  380.313  top   59
15     ``dp7_data[1]``   in   M5     112.092  380.313  top   60
16     ``dp7_data[2]``   in   M5     112.284  380.313  top   61
17     ``dp7_data[3]``   in   M5     112.476  380.313  top   62
18     ``dp7_data[4]``   in   M5     112.668  380.313  top   63
19     ``dp7_data[5]``   in   M5     112.860  380.313  top   64
20     ``dp7_data[6]``   in   M5     113.052  380.313  top   65
21     ``dp7_data[7]``   in   M5     113.244  380.313  top   66
22     ``dp7_data[8]``   in   M5     113.436  380.313  top   67
23     ``dp7_data[9]``   in   M5     113.628  380.313  top   68
24     ``dp7_data[10]``  in   M5     113.820  380.313  top   69
25     ``dp7_data[11]``  in   M5     114.012  380.313  top   70
26     ``dp7_data[12]``  in   M5     114.204  380.313  top   71
27     ``dp7_data[13]``  in   M5     114.396  380.313  top   72
28     ``dp7_data[14]``  in   M5     114.588  380.313  top   73
29     ``dp7_data[15]``  in   M5     114.780  380.313  top   74
30     ``dp7_data[16]``  in   M5     114.972  380.313  top   75
31     ``dp7_data[17]``  in   M5     115.164  380.313  top   76
32     ``dp7_data[18]``  in   M5     115.356  380.313  top   77
33     ``dp7_data[19]``  in   M5     115.548  380.313  top   78
34     ``dp7_data[20]``  in   M5     115.740  380.313  top   79
35     ``dp7_data[21]``  in   M5     115.932  380.313  top   80
36     ``dp7_data[22]``  in   M5     116.124  380.313  top   81
37     ``dp7_data[23]``  in   M5     116.316  380.313  top   82
38     ``dp7_data[24]``  in   M5     116.508  380.313  top   83
39     ``dp7_data[25]``  in   M5     116.700  380.313  top   84
40     ``dp7_data[26]``  in   M5     116.892  380.313  top   85
41     ``dp7_data[27]``  in   M5     117.084  380.313  top   86
42     ``dp7_data[28]``  in   M5     117.276  380.313  top   87
43     ``dp7_data[29]``  in   M5     117.468  380.313  top   88
44     ``dp7_data[30]``  in   M5     117.660  380.313  top   89
45     ``dp7_data[31]``  in   M5     117.852  380.313  top   90
=====  ================  ===  =====  =======  =======  ====  ==========

Link output (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

261 pins on the notch bottom edge, M5, from x = 160.332 to 210.252 um.

=====  ================  ===  =====  =======  =======  ============  ==========
Order  Pin               Dir  Layer  x (um)   y (um)   Edge          Edge order
=====  ================  ===  =====  =======  =======  ============  ==========
1      ``lk_valid``      out  M5     160.332  205.083  notch bottom  2
2      ``lk_first``      out  M5     160.524  205.083  notch bottom  3
3      ``lk_last``       out  M5     160.716  205.083  notch bottom  4
4      ``lk_poison``     out  M5     160.908  205.083  notch bottom  5
5      ``lk_init``       out  M5     161.100  205.083  notch bottom  6
6      ``lk_data[0]``    out  M5     161.292  205.083  notch bottom  7
7      ``lk_data[1]``    out  M5     161.484  205.083  notch bottom  8
8      ``lk_data[2]``    out  M5     161.676  205.083  notch bottom  9
9      ``lk_data[3]``    out  M5     161.868  205.083  notch bottom  10
10     ``lk_data[4]``    out  M5     162.060  205.083  notch bottom  11
11     ``lk_data[5]``    out  M5     162.252  205.083  notch bottom  12
12     ``lk_data[6]``    out  M5     162.444  205.083  notch bottom  13
13     ``lk_data[7]``    out  M5     162.636  205.083  notch bottom  14
14     ``lk_data[8]``    out  M5     162.828  205.083  notch bottom  15
15     ``lk_data[9]``    out  M5     163.020  205.083  notch bottom  16
16     ``lk_data[10]``   out  M5     163.212  205.083  notch bottom  17
17     ``lk_data[11]``   out  M5     163.404  205.083  notch bottom  18
18     ``lk_data[12]``   out  M5     163.596  205.083  notch bottom  19
19     ``lk_data[13]``   out  M5     163.788  205.083  notch bottom  20
20     ``lk_data[14]``   out  M5     163.980  205.083  notch bottom  21
21     ``lk_data[15]``   out  M5     164.172  205.083  notch bottom  22
22     ``lk_data[16]``   out  M5     164.364  205.083  notch bottom  23
23     ``lk_data[17]``   out  M5     164.556  205.083  notch bottom  24
24     ``lk_data[18]``   out  M5     164.748  205.083  notch bottom  25
25     ``lk_data[19]``   out  M5     164.940  205.083  notch bottom  26
26     ``lk_data[20]``   out  M5     165.132  205.083  notch bottom  27
27     ``lk_data[21]``   out  M5     165.324  205.083  notch bottom  28
28     ``lk_data[22]``   out  M5     165.516  205.083  notch bottom  29
29     ``lk_data[23]``   out  M5     165.708  205.083  notch bottom  30
30     ``lk_data[24]``   out  M5     165.900  205.083  notch bottom  31
31     ``lk_data[25]``   out  M5     166.092  205.083  notch bottom  32
32     ``lk_data[26]``   out  M5     166.284  205.083  notch bottom  33
33     ``lk_data[27]``   out  M5     166.476  205.083  notch bottom  34
34     ``lk_data[28]``   out  M5     166.668  205.083  notch bottom  35
35     ``lk_data[29]``   out  M5     166.860  205.083  notch bottom  36
36     ``lk_data[30]``   out  M5     167.052  205.083  notch bottom  37
37     ``lk_data[31]``   out  M5     167.244  205.083  notch bottom  38
38     ``lk_data[32]``   out  M5     167.436  205.083  notch bottom  39
39     ``lk_data[33]``   out  M5     167.628  205.083  notch bottom  40
40     ``lk_data[34]``   out  M5     167.820  205.083  notch bottom  41
41     ``lk_data[35]``   out  M5     168.012  205.083  notch bottom  42
42     ``lk_data[36]``   out  M5     168.204  205.083  notch bottom  43
43     ``lk_data[37]``   out  M5     168.396  205.083  notch bottom  44
44     ``lk_data[38]``   out  M5     168.588  205.083  notch bottom  45
45     ``lk_data[39]``   out  M5     168.780  205.083  notch bottom  46
46     ``lk_data[40]``   out  M5     168.972  205.083  notch bottom  47
47     ``lk_data[41]``   out  M5     169.164  205.083  notch bottom  48
48     ``lk_data[42]``   out  M5     169.356  205.083  notch bottom  49
49     ``lk_data[43]``   out  M5     169.548  205.083  notch bottom  50
50     ``lk_data[44]``   out  M5     169.740  205.083  notch bottom  51
51     ``lk_data[45]``   out  M5     169.932  205.083  notch bottom  52
52     ``lk_data[46]``   out  M5     170.124  205.083  notch bottom  53
53     ``lk_data[47]``   out  M5     170.316  205.083  notch bottom  54
54     ``lk_data[48]``   out  M5     170.508  205.083  notch bottom  55
55     ``lk_data[49]``   out  M5     170.700  205.083  notch bottom  56
56     ``lk_data[50]``   out  M5     170.892  205.083  notch bottom  57
57     ``lk_data[51]``   out  M5     171.084  205.083  notch bottom  58
58     ``lk_data[52]``   out  M5     171.276  205.083  notch bottom  59
59     ``lk_data[53]``   out  M5     171.468  205.083  notch bottom  60
60     ``lk_data[54]``   out  M5     171.660  205.083  notch bottom  61
61     ``lk_data[55]``   out  M5     171.852  205.083  notch bottom  62
62     ``lk_data[56]``   out  M5     172.044  205.083  notch bottom  63
63     ``lk_data[57]``   out  M5     172.236  205.083  notch bottom  64
64     ``lk_data[58]``   out  M5     172.428  205.083  notch bottom  65
65     ``lk_data[59]``   out  M5     172.620  205.083  notch bottom  66
66     ``lk_data[60]``   out  M5     172.812  205.083  notch bottom  67
67     ``lk_data[61]``   out  M5     173.004  205.083  notch bottom  68
68     ``lk_data[62]``   out  M5     173.196  205.083  notch bottom  69
69     ``lk_data[63]``   out  M5     173.388  205.083  notch bottom  70
70     ``lk_data[64]``   out  M5     173.580  205.083  notch bottom  71
71     ``lk_data[65]``   out  M5     173.772  205.083  notch bottom  72
72     ``lk_data[66]``   out  M5     173.964  205.083  notch bottom  73
73     ``lk_data[67]``   out  M5     174.156  205.083  notch bottom  74
74     ``lk_data[68]``   out  M5     174.348  205.083  notch bottom  75
75     ``lk_data[69]``   out  M5     174.540  205.083  notch bottom  76
76     ``lk_data[70]``   out  M5     174.732  205.083  notch bottom  77
77     ``lk_data[71]``   out  M5     174.924  205.083  notch bottom  78
78     ``lk_data[72]``   out  M5     175.116  205.083  notch bottom  79
79     ``lk_data[73]``   out  M5     175.308  205.083  notch bottom  80
80     ``lk_data[74]``   out  M5     175.500  205.083  notch bottom  81
81     ``lk_data[75]``   out  M5     175.692  205.083  notch bottom  82
82     ``lk_data[76]``   out  M5     175.884  205.083  notch bottom  83
83     ``lk_data[77]``   out  M5     176.076  205.083  notch bottom  84
84     ``lk_data[78]``   out  M5     176.268  205.083  notch bottom  85
85     ``lk_data[79]``   out  M5     176.460  205.083  notch bottom  86
86     ``lk_data[80]``   out  M5     176.652  205.083  notch bottom  87
87     ``lk_data[81]``   out  M5     176.844  205.083  notch bottom  88
88     ``lk_data[82]``   out  M5     177.036  205.083  notch bottom  89
89     ``lk_data[83]``   out  M5     177.228  205.083  notch bottom  90
90     ``lk_data[84]``   out  M5     177.420  205.083  notch bottom  91
91     ``lk_data[85]``   out  M5     177.612  205.083  notch bottom  92
92     ``lk_data[86]``   out  M5     177.804  205.083  notch bottom  93
93     ``lk_data[87]``   out  M5     177.996  205.083  notch bottom  94
94     ``lk_data[88]``   out  M5     178.188  205.083  notch bottom  95
95     ``lk_data[89]``   out  M5     178.380  205.083  notch bottom  96
96     ``lk_data[90]``   out  M5     178.572  205.083  notch bottom  97
97     ``lk_data[91]``   out  M5     178.764  205.083  notch bottom  98
98     ``lk_data[92]``   out  M5     178.956  205.083  notch bottom  99
99     ``lk_data[93]``   out  M5     179.148  205.083  notch bottom  100
100    ``lk_data[94]``   out  M5     179.340  205.083  notch bottom  101
101    ``lk_data[95]``   out  M5     179.532  205.083  notch bottom  102
102    ``lk_data[96]``   out  M5     179.724  205.083  notch bottom  103
103    ``lk_data[97]``   out  M5     179.916  205.083  notch bottom  104
104    ``lk_data[98]``   out  M5     180.108  205.083  notch bottom  105
105    ``lk_data[99]``   out  M5     180.300  205.083  notch bottom  106
106    ``lk_data[100]``  out  M5     180.492  205.083  notch bottom  107
107    ``lk_data[101]``  out  M5     180.684  205.083  notch bottom  108
108    ``lk_data[102]``  out  M5     180.876  205.083  notch bottom  109
109    ``lk_data[103]``  out  M5     181.068  205.083  notch bottom  110
110    ``lk_data[104]``  out  M5     181.260  205.083  notch bottom  111
111    ``lk_data[105]``  out  M5     181.452  205.083  notch bottom  112
112    ``lk_data[106]``  out  M5     181.644  205.083  notch bottom  113
113    ``lk_data[107]``  out  M5     181.836  205.083  notch bottom  114
114    ``lk_data[108]``  out  M5     182.028  205.083  notch bottom  115
115    ``lk_data[109]``  out  M5     182.220  205.083  notch bottom  116
116    ``lk_data[110]``  out  M5     182.412  205.083  notch bottom  117
117    ``lk_data[111]``  out  M5     182.604  205.083  notch bottom  118
118    ``lk_data[112]``  out  M5     182.796  205.083  notch bottom  119
119    ``lk_data[113]``  out  M5     182.988  205.083  notch bottom  120
120    ``lk_data[114]``  out  M5     183.180  205.083  notch bottom  121
121    ``lk_data[115]``  out  M5     183.372  205.083  notch bottom  122
122    ``lk_data[116]``  out  M5     183.564  205.083  notch bottom  123
123    ``lk_data[117]``  out  M5     183.756  205.083  notch bottom  124
124    ``lk_data[118]``  out  M5     183.948  205.083  notch bottom  125
125    ``lk_data[119]``  out  M5     184.140  205.083  notch bottom  126
126    ``lk_data[120]``  out  M5     184.332  205.083  notch bottom  127
127    ``lk_data[121]``  out  M5     184.524  205.083  notch bottom  128
128    ``lk_data[122]``  out  M5     184.716  205.083  notch bottom  129
129    ``lk_data[123]``  out  M5     184.908  205.083  notch bottom  130
130    ``lk_data[124]``  out  M5     185.100  205.083  notch bottom  131
131    ``lk_data[125]``  out  M5     185.292  205.083  notch bottom  132
132    ``lk_data[126]``  out  M5     185.484  205.083  notch bottom  133
133    ``lk_data[127]``  out  M5     185.676  205.083  notch bottom  134
134    ``lk_data[128]``  out  M5     185.868  205.083  notch bottom  135
135    ``lk_data[129]``  out  M5     186.060  205.083  notch bottom  136
136    ``lk_data[130]``  out  M5     186.252  205.083  notch bottom  137
137    ``lk_data[131]``  out  M5     186.444  205.083  notch bottom  138
138    ``lk_data[132]``  out  M5     186.636  205.083  notch bottom  139
139    ``lk_data[133]``  out  M5     186.828  205.083  notch bottom  140
140    ``lk_data[134]``  out  M5     187.020  205.083  notch bottom  141
141    ``lk_data[135]``  out  M5     187.212  205.083  notch bottom  142
142    ``lk_data[136]``  out  M5     187.404  205.083  notch bottom  143
143    ``lk_data[137]``  out  M5     187.596  205.083  notch bottom  144
144    ``lk_data[138]``  out  M5     187.788  205.083  notch bottom  145
145    ``lk_data[139]``  out  M5     187.980  205.083  notch bottom  146
146    ``lk_data[140]``  out  M5     188.172  205.083  notch bottom  147
147    ``lk_data[141]``  out  M5     188.364  205.083  notch bottom  148
148    ``lk_data[142]``  out  M5     188.556  205.083  notch bottom  149
149    ``lk_data[143]``  out  M5     188.748  205.083  notch bottom  150
150    ``lk_data[144]``  out  M5     188.940  205.083  notch bottom  151
151    ``lk_data[145]``  out  M5     189.132  205.083  notch bottom  152
152    ``lk_data[146]``  out  M5     189.324  205.083  notch bottom  153
153    ``lk_data[147]``  out  M5     189.516  205.083  notch bottom  154
154    ``lk_data[148]``  out  M5     189.708  205.083  notch bottom  155
155    ``lk_data[149]``  out  M5     189.900  205.083  notch bottom  156
156    ``lk_data[150]``  out  M5     190.092  205.083  notch bottom  157
157    ``lk_data[151]``  out  M5     190.284  205.083  notch bottom  158
158    ``lk_data[152]``  out  M5     190.476  205.083  notch bottom  159
159    ``lk_data[153]``  out  M5     190.668  205.083  notch bottom  160
160    ``lk_data[154]``  out  M5     190.860  205.083  notch bottom  161
161    ``lk_data[155]``  out  M5     191.052  205.083  notch bottom  162
162    ``lk_data[156]``  out  M5     191.244  205.083  notch bottom  163
163    ``lk_data[157]``  out  M5     191.436  205.083  notch bottom  164
164    ``lk_data[158]``  out  M5     191.628  205.083  notch bottom  165
165    ``lk_data[159]``  out  M5     191.820  205.083  notch bottom  166
166    ``lk_data[160]``  out  M5     192.012  205.083  notch bottom  167
167    ``lk_data[161]``  out  M5     192.204  205.083  notch bottom  168
168    ``lk_data[162]``  out  M5     192.396  205.083  notch bottom  169
169    ``lk_data[163]``  out  M5     192.588  205.083  notch bottom  170
170    ``lk_data[164]``  out  M5     192.780  205.083  notch bottom  171
171    ``lk_data[165]``  out  M5     192.972  205.083  notch bottom  172
172    ``lk_data[166]``  out  M5     193.164  205.083  notch bottom  173
173    ``lk_data[167]``  out  M5     193.356  205.083  notch bottom  174
174    ``lk_data[168]``  out  M5     193.548  205.083  notch bottom  175
175    ``lk_data[169]``  out  M5     193.740  205.083  notch bottom  176
176    ``lk_data[170]``  out  M5     193.932  205.083  notch bottom  177
177    ``lk_data[171]``  out  M5     194.124  205.083  notch bottom  178
178    ``lk_data[172]``  out  M5     194.316  205.083  notch bottom  179
179    ``lk_data[173]``  out  M5     194.508  205.083  notch bottom  180
180    ``lk_data[174]``  out  M5     194.700  205.083  notch bottom  181
181    ``lk_data[175]``  out  M5     194.892  205.083  notch bottom  182
182    ``lk_data[176]``  out  M5     195.084  205.083  notch bottom  183
183    ``lk_data[177]``  out  M5     195.276  205.083  notch bottom  184
184    ``lk_data[178]``  out  M5     195.468  205.083  notch bottom  185
185    ``lk_data[179]``  out  M5     195.660  205.083  notch bottom  186
186    ``lk_data[180]``  out  M5     195.852  205.083  notch bottom  187
187    ``lk_data[181]``  out  M5     196.044  205.083  notch bottom  188
188    ``lk_data[182]``  out  M5     196.236  205.083  notch bottom  189
189    ``lk_data[183]``  out  M5     196.428  205.083  notch bottom  190
190    ``lk_data[184]``  out  M5     196.620  205.083  notch bottom  191
191    ``lk_data[185]``  out  M5     196.812  205.083  notch bottom  192
192    ``lk_data[186]``  out  M5     197.004  205.083  notch bottom  193
193    ``lk_data[187]``  out  M5     197.196  205.083  notch bottom  194
194    ``lk_data[188]``  out  M5     197.388  205.083  notch bottom  195
195    ``lk_data[189]``  out  M5     197.580  205.083  notch bottom  196
196    ``lk_data[190]``  out  M5     197.772  205.083  notch bottom  197
197    ``lk_data[191]``  out  M5     197.964  205.083  notch bottom  198
198    ``lk_data[192]``  out  M5     198.156  205.083  notch bottom  199
199    ``lk_data[193]``  out  M5     198.348  205.083  notch bottom  200
200    ``lk_data[194]``  out  M5     198.540  205.083  notch bottom  201
201    ``lk_data[195]``  out  M5     198.732  205.083  notch bottom  202
202    ``lk_data[196]``  out  M5     198.924  205.083  notch bottom  203
203    ``lk_data[197]``  out  M5     199.116  205.083  notch bottom  204
204    ``lk_data[198]``  out  M5     199.308  205.083  notch bottom  205
205    ``lk_data[199]``  out  M5     199.500  205.083  notch bottom  206
206    ``lk_data[200]``  out  M5     199.692  205.083  notch bottom  207
207    ``lk_data[201]``  out  M5     199.884  205.083  notch bottom  208
208    ``lk_data[202]``  out  M5     200.076  205.083  notch bottom  209
209    ``lk_data[203]``  out  M5     200.268  205.083  notch bottom  210
210    ``lk_data[204]``  out  M5     200.460  205.083  notch bottom  211
211    ``lk_data[205]``  out  M5     200.652  205.083  notch bottom  212
212    ``lk_data[206]``  out  M5     200.844  205.083  notch bottom  213
213    ``lk_data[207]``  out  M5     201.036  205.083  notch bottom  214
214    ``lk_data[208]``  out  M5     201.228  205.083  notch bottom  215
215    ``lk_data[209]``  out  M5     201.420  205.083  notch bottom  216
216    ``lk_data[210]``  out  M5     201.612  205.083  notch bottom  217
217    ``lk_data[211]``  out  M5     201.804  205.083  notch bottom  218
218    ``lk_data[212]``  out  M5     201.996  205.083  notch bottom  219
219    ``lk_data[213]``  out  M5     202.188  205.083  notch bottom  220
220    ``lk_data[214]``  out  M5     202.380  205.083  notch bottom  221
221    ``lk_data[215]``  out  M5     202.572  205.083  notch bottom  222
222    ``lk_data[216]``  out  M5     202.764  205.083  notch bottom  223
223    ``lk_data[217]``  out  M5     202.956  205.083  notch bottom  224
224    ``lk_data[218]``  out  M5     203.148  205.083  notch bottom  225
225    ``lk_data[219]``  out  M5     203.340  205.083  notch bottom  226
226    ``lk_data[220]``  out  M5     203.532  205.083  notch bottom  227
227    ``lk_data[221]``  out  M5     203.724  205.083  notch bottom  228
228    ``lk_data[222]``  out  M5     203.916  205.083  notch bottom  229
229    ``lk_data[223]``  out  M5     204.108  205.083  notch bottom  230
230    ``lk_data[224]``  out  M5     204.300  205.083  notch bottom  231
231    ``lk_data[225]``  out  M5     204.492  205.083  notch bottom  232
232    ``lk_data[226]``  out  M5     204.684  205.083  notch bottom  233
233    ``lk_data[227]``  out  M5     204.876  205.083  notch bottom  234
234    ``lk_data[228]``  out  M5     205.068  205.083  notch bottom  235
235    ``lk_data[229]``  out  M5     205.260  205.083  notch bottom  236
236    ``lk_data[230]``  out  M5     205.452  205.083  notch bottom  237
237    ``lk_data[231]``  out  M5     205.644  205.083  notch bottom  238
238    ``lk_data[232]``  out  M5     205.836  205.083  notch bottom  239
239    ``lk_data[233]``  out  M5     206.028  205.083  notch bottom  240
240    ``lk_data[234]``  out  M5     206.220  205.083  notch bottom  241
241    ``lk_data[235]``  out  M5     206.412  205.083  notch bottom  242
242    ``lk_data[236]``  out  M5     206.604  205.083  notch bottom  243
243    ``lk_data[237]``  out  M5     206.796  205.083  notch bottom  244
244    ``lk_data[238]``  out  M5     206.988  205.083  notch bottom  245
245    ``lk_data[239]``  out  M5     207.180  205.083  notch bottom  246
246    ``lk_data[240]``  out  M5     207.372  205.083  notch bottom  247
247    ``lk_data[241]``  out  M5     207.564  205.083  notch bottom  248
248    ``lk_data[242]``  out  M5     207.756  205.083  notch bottom  249
249    ``lk_data[243]``  out  M5     207.948  205.083  notch bottom  250
250    ``lk_data[244]``  out  M5     208.140  205.083  notch bottom  251
251    ``lk_data[245]``  out  M5     208.332  205.083  notch bottom  252
252    ``lk_data[246]``  out  M5     208.524  205.083  notch bottom  253
253    ``lk_data[247]``  out  M5     208.716  205.083  notch bottom  254
254    ``lk_data[248]``  out  M5     208.908  205.083  notch bottom  255
255    ``lk_data[249]``  out  M5     209.100  205.083  notch bottom  256
256    ``lk_data[250]``  out  M5     209.292  205.083  notch bottom  257
257    ``lk_data[251]``  out  M5     209.484  205.083  notch bottom  258
258    ``lk_data[252]``  out  M5     209.676  205.083  notch bottom  259
259    ``lk_data[253]``  out  M5     209.868  205.083  notch bottom  260
260    ``lk_data[254]``  out  M5     210.060  205.083  notch bottom  261
261    ``lk_data[255]``  out  M5     210.252  205.083  notch bottom  262
=====  ================  ===  =====  =======  =======  ============  ==========

Acknowledge (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

33 pins on the notch left edge, M4, from y = 206.220 to 212.364 um.

=====  ===============  ===  =====  =======  =======  ==========  ==========
Order  Pin              Dir  Layer  x (um)   y (um)   Edge        Edge order
=====  ===============  ===  =====  =======  =======  ==========  ==========
1      ``ak_valid``     in   M4     159.183  206.220  notch left  1
2      ``ak_data[0]``   in   M4     159.183  206.412  notch left  2
3      ``ak_data[1]``   in   M4     159.183  206.604  notch left  3
4      ``ak_data[2]``   in   M4     159.183  206.796  notch left  4
5      ``ak_data[3]``   in   M4     159.183  206.988  notch left  5
6      ``ak_data[4]``   in   M4     159.183  207.180  notch left  6
7      ``ak_data[5]``   in   M4     159.183  207.372  notch left  7
8      ``ak_data[6]``   in   M4     159.183  207.564  notch left  8
9      ``ak_data[7]``   in   M4     159.183  207.756  notch left  9
10     ``ak_data[8]``   in   M4     159.183  207.948  notch left  10
11     ``ak_data[9]``   in   M4     159.183  208.140  notch left  11
12     ``ak_data[10]``  in   M4     159.183  208.332  notch left  12
13     ``ak_data[11]``  in   M4     159.183  208.524  notch left  13
14     ``ak_data[12]``  in   M4     159.183  208.716  notch left  14
15     ``ak_data[13]``  in   M4     159.183  208.908  notch left  15
16     ``ak_data[14]``  in   M4     159.183  209.100  notch left  16
17     ``ak_data[15]``  in   M4     159.183  209.292  notch left  17
18     ``ak_data[16]``  in   M4     159.183  209.484  notch left  18
19     ``ak_data[17]``  in   M4     159.183  209.676  notch left  19
20     ``ak_data[18]``  in   M4     159.183  209.868  notch left  20
21     ``ak_data[19]``  in   M4     159.183  210.060  notch left  21
22     ``ak_data[20]``  in   M4     159.183  210.252  notch left  22
23     ``ak_data[21]``  in   M4     159.183  210.444  notch left  23
24     ``ak_data[22]``  in   M4     159.183  210.636  notch left  24
25     ``ak_data[23]``  in   M4     159.183  210.828  notch left  25
26     ``ak_data[24]``  in   M4     159.183  211.020  notch left  26
27     ``ak_data[25]``  in   M4     159.183  211.212  notch left  27
28     ``ak_data[26]``  in   M4     159.183  211.404  notch left  28
29     ``ak_data[27]``  in   M4     159.183  211.596  notch left  29
30     ``ak_data[28]``  in   M4     159.183  211.788  notch left  30
31     ``ak_data[29]``  in   M4     159.183  211.980  notch left  31
32     ``ak_data[30]``  in   M4     159.183  212.172  notch left  32
33     ``ak_data[31]``  in   M4     159.183  212.364  notch left  33
=====  ===============  ===  =====  =======  =======  ==========  ==========

Clock root (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

1 pin on the notch bottom edge, M7, at x = 159.760 um.

=====  =======  ===  =====  =======  =======  ============  ==========
Order  Pin      Dir  Layer  x (um)   y (um)   Edge          Edge order
=====  =======  ===  =====  =======  =======  ============  ==========
1      ``clk``  in   M7     159.760  205.083  notch bottom  1
=====  =======  ===  =====  =======  =======  ============  ==========

APB (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~

83 pins on the left edge, M4, from y = 181.836 to 201.516 um.

=====  ==============  ===  =====  ======  =======  ====  ==========
Order  Pin             Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ==============  ===  =====  ======  =======  ====  ==========
1      ``presetn``     in   M4     0.117   181.836  left  13
2      ``pclk``        in   M4     0.117   182.076  left  14
3      ``paddr[0]``    in   M4     0.117   182.316  left  15
4      ``paddr[1]``    in   M4     0.117   182.556  left  16
5      ``paddr[2]``    in   M4     0.117   182.796  left  17
6      ``paddr[3]``    in   M4     0.117   183.036  left  18
7      ``paddr[4]``    in   M4     0.117   183.276  left  19
8      ``paddr[5]``    in   M4     0.117   183.516  left  20
9      ``paddr[6]``    in   M4     0.117   183.756  left  21
10     ``paddr[7]``    in   M4     0.117   183.996  left  22
11     ``paddr[8]``    in   M4     0.117   184.236  left  23
12     ``paddr[9]``    in   M4     0.117   184.476  left  24
13     ``paddr[10]``   in   M4     0.117   184.716  left  25
14     ``paddr[11]``   in   M4     0.117   184.956  left  26
15     ``psel``        in   M4     0.117   185.196  left  27
16     ``penable``     in   M4     0.117   185.436  left  28
17     ``pwrite``      in   M4     0.117   185.676  left  29
18     ``pwdata[0]``   in   M4     0.117   185.916  left  30
19     ``pwdata[1]``   in   M4     0.117   186.156  left  31
20     ``pwdata[2]``   in   M4     0.117   186.396  left  32
21     ``pwdata[3]``   in   M4     0.117   186.636  left  33
22     ``pwdata[4]``   in   M4     0.117   186.876  left  34
23     ``pwdata[5]``   in   M4     0.117   187.116  left  35
24     ``pwdata[6]``   in   M4     0.117   187.356  left  36
25     ``pwdata[7]``   in   M4     0.117   187.596  left  37
26     ``pwdata[8]``   in   M4     0.117   187.836  left  38
27     ``pwdata[9]``   in   M4     0.117   188.076  left  39
28     ``pwdata[10]``  in   M4     0.117   188.316  left  40
29     ``pwdata[11]``  in   M4     0.117   188.556  left  41
30     ``pwdata[12]``  in   M4     0.117   188.796  left  42
31     ``pwdata[13]``  in   M4     0.117   189.036  left  43
32     ``pwdata[14]``  in   M4     0.117   189.276  left  44
33     ``pwdata[15]``  in   M4     0.117   189.516  left  45
34     ``pwdata[16]``  in   M4     0.117   189.756  left  46
35     ``pwdata[17]``  in   M4     0.117   189.996  left  47
36     ``pwdata[18]``  in   M4     0.117   190.236  left  48
37     ``pwdata[19]``  in   M4     0.117   190.476  left  49
38     ``pwdata[20]``  in   M4     0.117   190.716  left  50
39     ``pwdata[21]``  in   M4     0.117   190.956  left  51
40     ``pwdata[22]``  in   M4     0.117   191.196  left  52
41     ``pwdata[23]``  in   M4     0.117   191.436  left  53
42     ``pwdata[24]``  in   M4     0.117   191.676  left  54
43     ``pwdata[25]``  in   M4     0.117   191.916  left  55
44     ``pwdata[26]``  in   M4     0.117   192.156  left  56
45     ``pwdata[27]``  in   M4     0.117   192.396  left  57
46     ``pwdata[28]``  in   M4     0.117   192.636  left  58
47     ``pwdata[29]``  in   M4     0.117   192.876  left  59
48     ``pwdata[30]``  in   M4     0.117   193.116  left  60
49     ``pwdata[31]``  in   M4     0.117   193.356  left  61
50     ``prdata[0]``   out  M4     0.117   193.596  left  62
51     ``prdata[1]``   out  M4     0.117   193.836  left  63
52     ``prdata[2]``   out  M4     0.117   194.076  left  64
53     ``prdata[3]``   out  M4     0.117   194.316  left  65
54     ``prdata[4]``   out  M4     0.117   194.556  left  66
55     ``prdata[5]``   out  M4     0.117   194.796  left  67
56     ``prdata[6]``   out  M4     0.117   195.036  left  68
57     ``prdata[7]``   out  M4     0.117   195.276  left  69
58     ``prdata[8]``   out  M4     0.117   195.516  left  70
59     ``prdata[9]``   out  M4     0.117   195.756  left  71
60     ``prdata[10]``  out  M4     0.117   195.996  left  72
61     ``prdata[11]``  out  M4     0.117   196.236  left  73
62     ``prdata[12]``  out  M4     0.117   196.476  left  74
63     ``prdata[13]``  out  M4     0.117   196.716  left  75
64     ``prdata[14]``  out  M4     0.117   196.956  left  76
65     ``prdata[15]``  out  M4     0.117   197.196  left  77
66     ``prdata[16]``  out  M4     0.117   197.436  left  78
67     ``prdata[17]``  out  M4     0.117   197.676  left  79
68     ``prdata[18]``  out  M4     0.117   197.916  left  80
69     ``prdata[19]``  out  M4     0.117   198.156  left  81
70     ``prdata[20]``  out  M4     0.117   198.396  left  82
71     ``prdata[21]``  out  M4     0.117   198.636  left  83
72     ``prdata[22]``  out  M4     0.117   198.876  left  84
73     ``prdata[23]``  out  M4     0.117   199.116  left  85
74     ``prdata[24]``  out  M4     0.117   199.356  left  86
75     ``prdata[25]``  out  M4     0.117   199.596  left  87
76     ``prdata[26]``  out  M4     0.117   199.836  left  88
77     ``prdata[27]``  out  M4     0.117   200.076  left  89
78     ``prdata[28]``  out  M4     0.117   200.316  left  90
79     ``prdata[29]``  out  M4     0.117   200.556  left  91
80     ``prdata[30]``  out  M4     0.117   200.796  left  92
81     ``prdata[31]``  out  M4     0.117   201.036  left  93
82     ``pready``      out  M4     0.117   201.276  left  94
83     ``pslverr``     out  M4     0.117   201.516  left  95
=====  ==============  ===  =====  ======  =======  ====  ==========

Scan (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~

11 pins on the left edge, M4, from y = 178.956 to 181.356 um.

=====  ===============  ===  =====  ======  =======  ====  ==========
Order  Pin              Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ===============  ===  =====  ======  =======  ====  ==========
1      ``scan_en``      in   M4     0.117   178.956  left  1
2      ``scan_in[0]``   in   M4     0.117   179.196  left  2
3      ``scan_in[1]``   in   M4     0.117   179.436  left  3
4      ``scan_in[2]``   in   M4     0.117   179.676  left  4
5      ``scan_in[3]``   in   M4     0.117   179.916  left  5
6      ``scan_in[4]``   in   M4     0.117   180.156  left  6
7      ``scan_out[0]``  out  M4     0.117   180.396  left  7
8      ``scan_out[1]``  out  M4     0.117   180.636  left  8
9      ``scan_out[2]``  out  M4     0.117   180.876  left  9
10     ``scan_out[3]``  out  M4     0.117   181.116  left  10
11     ``scan_out[4]``  out  M4     0.117   181.356  left  11
=====  ===============  ===  =====  ======  =======  ====  ==========

Core reset (``etrog_rrb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

1 pin on the left edge, M4, at y = 181.596 um.

=====  ==============  ===  =====  ======  =======  ====  ==========
Order  Pin             Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ==============  ===  =====  ======  =======  ====  ==========
1      ``core_rst_n``  in   M4     0.117   181.596  left  12
=====  ==============  ===  =====  ======  =======  ====  ==========

``rrb_port``
------------

The level has 363 signal pins in run r36. Positions are in the partition's own frame (R0). The upper row places it mirrored about the x axis (MX), which moves its pins in y only, so the order along each edge is the same in all eight placements.

===============  ====  ============================================================
Interface        Pins  Place
===============  ====  ============================================================
Die port         45    45 pins on the bottom edge, M5, from x = 28.188 to 36.636 um
Frame bus        260   260 pins on the top edge, M5, from x = 1.500 to 66.972 um
Arbiter          17    17 pins on the top edge, M5, from x = 27.804 to 30.876 um
Replay           15    15 pins on the top edge, M5, from x = 31.068 to 33.756 um
Configuration    9     9 pins on the top edge, M5, from x = 36.060 to 37.596 um
Status           6     6 pins on the top edge, M5, from x = 37.788 to 38.748 um
Clock and reset  2     2 pins on the top edge, M5, from x = 33.996 to 40.668 um
Scan             9     9 pins on the top edge, M5, from x = 38.940 to 40.476 um
===============  ====  ============================================================

Die port (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~~~

45 pins on the bottom edge, M5, from x = 28.188 to 36.636 um.

=====  ===============  ===  =====  ======  ======  ======  ==========
Order  Pin              Dir  Layer  x (um)  y (um)  Edge    Edge order
=====  ===============  ===  =====  ======  ======  ======  ==========
1      ``dp_valid``     in   M5     28.188  0.042   bottom  1
2      ``dp_ready``     out  M5     28.380  0.042   bottom  2
3      ``dp_first``     in   M5     28.572  0.042   bottom  3
4      ``dp_last``      in   M5     28.764  0.042   bottom  4
5      ``dp_die``       in   M5     28.956  0.042   bottom  5
6      ``dp_tag[0]``    in   M5     29.148  0.042   bottom  6
7      ``dp_tag[1]``    in   M5     29.340  0.042   bottom  7
8      ``dp_tag[2]``    in   M5     29.532  0.042   bottom  8
9      ``dp_tag[3]``    in   M5     29.724  0.042   bottom  9
10     ``dp_tag[4]``    in   M5     29.916  0.042   bottom  10
11     ``dp_tag[5]``    in   M5     30.108  0.042   bottom  11
12     ``dp_tag[6]``    in   M5     30.300  0.042   bottom  12
13     ``dp_tag[7]``    in   M5     30.492  0.042   bottom  13
14     ``dp_data[0]``   in   M5     30.684  0.042   bottom  14
15     ``dp_data[1]``   in   M5     30.876  0.042   bottom  15
16     ``dp_data[2]``   in   M5     31.068  0.042   bottom  16
17     ``dp_data[3]``   in   M5     31.260  0.042   bottom  17
18     ``dp_data[4]``   in   M5     31.452  0.042   bottom  18
19     ``dp_data[5]``   in   M5     31.644  0.042   bottom  19
20     ``dp_data[6]``   in   M5     31.836  0.042   bottom  20
21     ``dp_data[7]``   in   M5     32.028  0.042   bottom  21
22     ``dp_data[8]``   in   M5     32.220  0.042   bottom  22
23     ``dp_data[9]``   in   M5     32.412  0.042   bottom  23
24     ``dp_data[10]``  in   M5     32.604  0.042   bottom  24
25     ``dp_data[11]``  in   M5     32.796  0.042   bottom  25
26     ``dp_data[12]``  in   M5     32.988  0.042   bottom  26
27     ``dp_data[13]``  in   M5     33.180  0.042   bottom  27
28     ``dp_data[14]``  in   M5     33.372  0.042   bottom  28
29     ``dp_data[15]``  in   M5     33.564  0.042   bottom  29
30     ``dp_data[16]``  in   M5     33.756  0.042   bottom  30
31     ``dp_data[17]``  in   M5     33.948  0.042   bottom  31
32     ``dp_data[18]``  in   M5     34.140  0.042   bottom  32
33     ``dp_data[19]``  in   M5     34.332  0.042   bottom  33
34     ``dp_data[20]``  in   M5     34.524  0.042   bottom  34
35     ``dp_data[21]``  in   M5     34.716  0.042   bottom  35
36     ``dp_data[22]``  in   M5     34.908  0.042   bottom  36
37     ``dp_data[23]``  in   M5     35.100  0.042   bottom  37
38     ``dp_data[24]``  in   M5     35.292  0.042   bottom  38
39     ``dp_data[25]``  in   M5     35.484  0.042   bottom  39
40     ``dp_data[26]``  in   M5     35.676  0.042   bottom  40
41     ``dp_data[27]``  in   M5     35.868  0.042   bottom  41
42     ``dp_data[28]``  in   M5     36.060  0.042   bottom  42
43     ``dp_data[29]``  in   M5     36.252  0.042   bottom  43
44     ``dp_data[30]``  in   M5     36.444  0.042   bottom  44
45     ``dp_data[31]``  in   M5     36.636  0.042   bottom  45
=====  ===============  ===  =====  ======  ======  ======  ==========

Frame bus (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~~~~

260 pins on the top edge, M5, from x = 1.500 to 66.972 um.

=====  ================  ===  =====  ======  =======  ====  ==========
Order  Pin               Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ================  ===  =====  ======  =======  ====  ==========
1      ``fb_data[0]``    out  M5     1.500   170.058  top   1
2      ``fb_data[1]``    out  M5     1.692   170.058  top   2
3      ``fb_data[2]``    out  M5     1.884   170.058  top   3
4      ``fb_data[3]``    out  M5     2.076   170.058  top   4
5      ``fb_data[4]``    out  M5     2.268   170.058  top   5
6      ``fb_data[5]``    out  M5     2.460   170.058  top   6
7      ``fb_data[6]``    out  M5     2.652   170.058  top   7
8      ``fb_data[7]``    out  M5     2.844   170.058  top   8
9      ``fb_data[8]``    out  M5     3.036   170.058  top   9
10     ``fb_data[9]``    out  M5     3.228   170.058  top   10
11     ``fb_data[10]``   out  M5     3.420   170.058  top   11
12     ``fb_data[11]``   out  M5     3.612   170.058  top   12
13     ``fb_data[12]``   out  M5     3.804   170.058  top   13
14     ``fb_data[13]``   out  M5     3.996   170.058  top   14
15     ``fb_data[14]``   out  M5     4.188   170.058  top   15
16     ``fb_data[15]``   out  M5     4.380   170.058  top   16
17     ``fb_data[16]``   out  M5     4.572   170.058  top   17
18     ``fb_data[17]``   out  M5     4.764   170.058  top   18
19     ``fb_data[18]``   out  M5     4.956   170.058  top   19
20     ``fb_data[19]``   out  M5     5.148   170.058  top   20
21     ``fb_data[20]``   out  M5     5.340   170.058  top   21
22     ``fb_data[21]``   out  M5     5.532   170.058  top   22
23     ``fb_data[22]``   out  M5     5.724   170.058  top   23
24     ``fb_data[23]``   out  M5     5.916   170.058  top   24
25     ``fb_data[24]``   out  M5     6.108   170.058  top   25
26     ``fb_data[25]``   out  M5     6.300   170.058  top   26
27     ``fb_data[26]``   out  M5     6.492   170.058  top   27
28     ``fb_data[27]``   out  M5     6.684   170.058  top   28
29     ``fb_data[28]``   out  M5     6.876   170.058  top   29
30     ``fb_data[29]``   out  M5     7.068   170.058  top   30
31     ``fb_data[30]``   out  M5     7.260   170.058  top   31
32     ``fb_data[31]``   out  M5     7.452   170.058  top   32
33     ``fb_data[32]``   out  M5     7.644   170.058  top   33
34     ``fb_data[33]``   out  M5     7.836   170.058  top   34
35     ``fb_data[34]``   out  M5     8.028   170.058  top   35
36     ``fb_data[35]``   out  M5     8.220   170.058  top   36
37     ``fb_data[36]``   out  M5     8.412   170.058  top   37
38     ``fb_data[37]``   out  M5     8.604   170.058  top   38
39     ``fb_data[38]``   out  M5     8.796   170.058  top   39
40     ``fb_data[39]``   out  M5     8.988   170.058  top   40
41     ``fb_data[40]``   out  M5     9.180   170.058  top   41
42     ``fb_data[41]``   out  M5     9.372   170.058  top   42
43     ``fb_data[42]``   out  M5     9.564   170.058  top   43
44     ``fb_data[43]``   out  M5     9.756   170.058  top   44
45     ``fb_data[44]``   out  M5     9.948   170.058  top   45
46     ``fb_data[45]``   out  M5     10.140  170.058  top   46
47     ``fb_data[46]``   out  M5     10.332  170.058  top   47
48     ``fb_data[47]``   out  M5     10.524  170.058  top   48
49     ``fb_data[48]``   out  M5     10.716  170.058  top   49
50     ``fb_data[49]``   out  M5     10.908  170.058  top   50
51     ``fb_data[50]``   out  M5     11.100  170.058  top   51
52     ``fb_data[51]``   out  M5     11.292  170.058  top   52
53     ``fb_data[52]``   out  M5     11.484  170.058  top   53
54     ``fb_data[53]``   out  M5     11.676  170.058  top   54
55     ``fb_data[54]``   out  M5     11.868  170.058  top   55
56     ``fb_data[55]``   out  M5     12.060  170.058  top   56
57     ``fb_data[56]``   out  M5     12.252  170.058  top   57
58     ``fb_data[57]``   out  M5     12.444  170.058  top   58
59     ``fb_data[58]``   out  M5     12.636  170.058  top   59
60     ``fb_data[59]``   out  M5     12.828  170.058  top   60
61     ``fb_data[60]``   out  M5     13.020  170.058  top   61
62     ``fb_data[61]``   out  M5     13.212  170.058  top   62
63     ``fb_data[62]``   out  M5     13.404  170.058  top   63
64     ``fb_data[63]``   out  M5     13.596  170.058  top   64
65     ``fb_data[64]``   out  M5     13.788  170.058  top   65
66     ``fb_data[65]``   out  M5     13.980  170.058  top   66
67     ``fb_data[66]``   out  M5     14.172  170.058  top   67
68     ``fb_data[67]``   out  M5     14.364  170.058  top   68
69     ``fb_data[68]``   out  M5     14.556  170.058  top   69
70     ``fb_data[69]``   out  M5     14.748  170.058  top   70
71     ``fb_data[70]``   out  M5     14.940  170.058  top   71
72     ``fb_data[71]``   out  M5     15.132  170.058  top   72
73     ``fb_data[72]``   out  M5     15.324  170.058  top   73
74     ``fb_data[73]``   out  M5     15.516  170.058  top   74
75     ``fb_data[74]``   out  M5     15.708  170.058  top   75
76     ``fb_data[75]``   out  M5     15.900  170.058  top   76
77     ``fb_data[76]``   out  M5     16.092  170.058  top   77
78     ``fb_data[77]``   out  M5     16.284  170.058  top   78
79     ``fb_data[78]``   out  M5     16.476  170.058  top   79
80     ``fb_data[79]``   out  M5     16.668  170.058  top   80
81     ``fb_data[80]``   out  M5     16.860  170.058  top   81
82     ``fb_data[81]``   out  M5     17.052  170.058  top   82
83     ``fb_data[82]``   out  M5     17.244  170.058  top   83
84     ``fb_data[83]``   out  M5     17.436  170.058  top   84
85     ``fb_data[84]``   out  M5     17.628  170.058  top   85
86     ``fb_data[85]``   out  M5     17.820  170.058  top   86
87     ``fb_data[86]``   out  M5     18.012  170.058  top   87
88     ``fb_data[87]``   out  M5     18.204  170.058  top   88
89     ``fb_data[88]``   out  M5     18.396  170.058  top   89
90     ``fb_data[89]``   out  M5     18.588  170.058  top   90
91     ``fb_data[90]``   out  M5     18.780  170.058  top   91
92     ``fb_data[91]``   out  M5     18.972  170.058  top   92
93     ``fb_data[92]``   out  M5     19.164  170.058  top   93
94     ``fb_data[93]``   out  M5     19.356  170.058  top   94
95     ``fb_data[94]``   out  M5     19.548  170.058  top   95
96     ``fb_data[95]``   out  M5     19.740  170.058  top   96
97     ``fb_data[96]``   out  M5     19.932  170.058  top   97
98     ``fb_data[97]``   out  M5     20.124  170.058  top   98
99     ``fb_data[98]``   out  M5     20.316  170.058  top   99
100    ``fb_data[99]``   out  M5     20.508  170.058  top   100
101    ``fb_data[100]``  out  M5     20.700  170.058  top   101
102    ``fb_data[101]``  out  M5     20.892  170.058  top   102
103    ``fb_data[102]``  out  M5     21.084  170.058  top   103
104    ``fb_data[103]``  out  M5     21.276  170.058  top   104
105    ``fb_data[104]``  out  M5     21.468  170.058  top   105
106    ``fb_data[105]``  out  M5     21.660  170.058  top   106
107    ``fb_data[106]``  out  M5     21.852  170.058  top   107
108    ``fb_data[107]``  out  M5     22.044  170.058  top   108
109    ``fb_data[108]``  out  M5     22.236  170.058  top   109
110    ``fb_data[109]``  out  M5     22.428  170.058  top   110
111    ``fb_data[110]``  out  M5     22.620  170.058  top   111
112    ``fb_data[111]``  out  M5     22.812  170.058  top   112
113    ``fb_data[112]``  out  M5     23.004  170.058  top   113
114    ``fb_data[113]``  out  M5     23.196  170.058  top   114
115    ``fb_data[114]``  out  M5     23.388  170.058  top   115
116    ``fb_data[115]``  out  M5     23.580  170.058  top   116
117    ``fb_data[116]``  out  M5     23.772  170.058  top   117
118    ``fb_data[117]``  out  M5     23.964  170.058  top   118
119    ``fb_data[118]``  out  M5     24.156  170.058  top   119
120    ``fb_data[119]``  out  M5     24.348  170.058  top   120
121    ``fb_data[120]``  out  M5     24.540  170.058  top   121
122    ``fb_data[121]``  out  M5     24.732  170.058  top   122
123    ``fb_data[122]``  out  M5     24.924  170.058  top   123
124    ``fb_data[123]``  out  M5     25.116  170.058  top   124
125    ``fb_data[124]``  out  M5     25.308  170.058  top   125
126    ``fb_data[125]``  out  M5     25.500  170.058  top   126
127    ``fb_data[126]``  out  M5     25.692  170.058  top   127
128    ``fb_data[127]``  out  M5     25.884  170.058  top   128
129    ``fb_valid``      out  M5     27.036  170.058  top   129
130    ``fb_first``      out  M5     27.228  170.058  top   130
131    ``fb_last``       out  M5     27.420  170.058  top   131
132    ``fb_poison``     out  M5     27.612  170.058  top   132
133    ``fb_data[128]``  out  M5     42.588  170.058  top   191
134    ``fb_data[129]``  out  M5     42.780  170.058  top   192
135    ``fb_data[130]``  out  M5     42.972  170.058  top   193
136    ``fb_data[131]``  out  M5     43.164  170.058  top   194
137    ``fb_data[132]``  out  M5     43.356  170.058  top   195
138    ``fb_data[133]``  out  M5     43.548  170.058  top   196
139    ``fb_data[134]``  out  M5     43.740  170.058  top   197
140    ``fb_data[135]``  out  M5     43.932  170.058  top   198
141    ``fb_data[136]``  out  M5     44.124  170.058  top   199
142    ``fb_data[137]``  out  M5     44.316  170.058  top   200
143    ``fb_data[138]``  out  M5     44.508  170.058  top   201
144    ``fb_data[139]``  out  M5     44.700  170.058  top   202
145    ``fb_data[140]``  out  M5     44.892  170.058  top   203
146    ``fb_data[141]``  out  M5     45.084  170.058  top   204
147    ``fb_data[142]``  out  M5     45.276  170.058  top   205
148    ``fb_data[143]``  out  M5     45.468  170.058  top   206
149    ``fb_data[144]``  out  M5     45.660  170.058  top   207
150    ``fb_data[145]``  out  M5     45.852  170.058  top   208
151    ``fb_data[146]``  out  M5     46.044  170.058  top   209
152    ``fb_data[147]``  out  M5     46.236  170.058  top   210
153    ``fb_data[148]``  out  M5     46.428  170.058  top   211
154    ``fb_data[149]``  out  M5     46.620  170.058  top   212
155    ``fb_data[150]``  out  M5     46.812  170.058  top   213
156    ``fb_data[151]``  out  M5     47.004  170.058  top   214
157    ``fb_data[152]``  out  M5     47.196  170.058  top   215
158    ``fb_data[153]``  out  M5     47.388  170.058  top   216
159    ``fb_data[154]``  out  M5     47.580  170.058  top   217
160    ``fb_data[155]``  out  M5     47.772  170.058  top   218
161    ``fb_data[156]``  out  M5     47.964  170.058  top   219
162    ``fb_data[157]``  out  M5     48.156  170.058  top   220
163    ``fb_data[158]``  out  M5     48.348  170.058  top   221
164    ``fb_data[159]``  out  M5     48.540  170.058  top   222
165    ``fb_data[160]``  out  M5     48.732  170.058  top   223
166    ``fb_data[161]``  out  M5     48.924  170.058  top   224
167    ``fb_data[162]``  out  M5     49.116  170.058  top   225
168    ``fb_data[163]``  out  M5     49.308  170.058  top   226
169    ``fb_data[164]``  out  M5     49.500  170.058  top   227
170    ``fb_data[165]``  out  M5     49.692  170.058  top   228
171    ``fb_data[166]``  out  M5     49.884  170.058  top   229
172    ``fb_data[167]``  out  M5     50.076  170.058  top   230
173    ``fb_data[168]``  out  M5     50.268  170.058  top   231
174    ``fb_data[169]``  out  M5     50.460  170.058  top   232
175    ``fb_data[170]``  out  M5     50.652  170.058  top   233
176    ``fb_data[171]``  out  M5     50.844  170.058  top   234
177    ``fb_data[172]``  out  M5     51.036  170.058  top   235
178    ``fb_data[173]``  out  M5     51.228  170.058  top   236
179    ``fb_data[174]``  out  M5     51.420  170.058  top   237
180    ``fb_data[175]``  out  M5     51.612  170.058  top   238
181    ``fb_data[176]``  out  M5     51.804  170.058  top   239
182    ``fb_data[177]``  out  M5     51.996  170.058  top   240
183    ``fb_data[178]``  out  M5     52.188  170.058  top   241
184    ``fb_data[179]``  out  M5     52.380  170.058  top   242
185    ``fb_data[180]``  out  M5     52.572  170.058  top   243
186    ``fb_data[181]``  out  M5     52.764  170.058  top   244
187    ``fb_data[182]``  out  M5     52.956  170.058  top   245
188    ``fb_data[183]``  out  M5     53.148  170.058  top   246
189    ``fb_data[184]``  out  M5     53.340  170.058  top   247
190    ``fb_data[185]``  out  M5     53.532  170.058  top   248
191    ``fb_data[186]``  out  M5     53.724  170.058  top   249
192    ``fb_data[187]``  out  M5     53.916  170.058  top   250
193    ``fb_data[188]``  out  M5     54.108  170.058  top   251
194    ``fb_data[189]``  out  M5     54.300  170.058  top   252
195    ``fb_data[190]``  out  M5     54.492  170.058  top   253
196    ``fb_data[191]``  out  M5     54.684  170.058  top   254
197    ``fb_data[192]``  out  M5     54.876  170.058  top   255
198    ``fb_data[193]``  out  M5     55.068  170.058  top   256
199    ``fb_data[194]``  out  M5     55.260  170.058  top   257
200    ``fb_data[195]``  out  M5     55.452  170.058  top   258
201    ``fb_data[196]``  out  M5     55.644  170.058  top   259
202    ``fb_data[197]``  out  M5     55.836  170.058  top   260
203    ``fb_data[198]``  out  M5     56.028  170.058  top   261
204    ``fb_data[199]``  out  M5     56.220  170.058  top   262
205    ``fb_data[200]``  out  M5     56.412  170.058  top   263
206    ``fb_data[201]``  out  M5     56.604  170.058  top   264
207    ``fb_data[202]``  out  M5     56.796  170.058  top   265
208    ``fb_data[203]``  out  M5     56.988  170.058  top   266
209    ``fb_data[204]``  out  M5     57.180  170.058  top   267
210    ``fb_data[205]``  out  M5     57.372  170.058  top   268
211    ``fb_data[206]``  out  M5     57.564  170.058  top   269
212    ``fb_data[207]``  out  M5     57.756  170.058  top   270
213    ``fb_data[208]``  out  M5     57.948  170.058  top   271
214    ``fb_data[209]``  out  M5     58.140  170.058  top   272
215    ``fb_data[210]``  out  M5     58.332  170.058  top   273
216    ``fb_data[211]``  out  M5     58.524  170.058  top   274
217    ``fb_data[212]``  out  M5     58.716  170.058  top   275
218    ``fb_data[213]``  out  M5     58.908  170.058  top   276
219    ``fb_data[214]``  out  M5     59.100  170.058  top   277
220    ``fb_data[215]``  out  M5     59.292  170.058  top   278
221    ``fb_data[216]``  out  M5     59.484  170.058  top   279
222    ``fb_data[217]``  out  M5     59.676  170.058  top   280
223    ``fb_data[218]``  out  M5     59.868  170.058  top   281
224    ``fb_data[219]``  out  M5     60.060  170.058  top   282
225    ``fb_data[220]``  out  M5     60.252  170.058  top   283
226    ``fb_data[221]``  out  M5     60.444  170.058  top   284
227    ``fb_data[222]``  out  M5     60.636  170.058  top   285
228    ``fb_data[223]``  out  M5     60.828  170.058  top   286
229    ``fb_data[224]``  out  M5     61.020  170.058  top   287
230    ``fb_data[225]``  out  M5     61.212  170.058  top   288
231    ``fb_data[226]``  out  M5     61.404  170.058  top   289
232    ``fb_data[227]``  out  M5     61.596  170.058  top   290
233    ``fb_data[228]``  out  M5     61.788  170.058  top   291
234    ``fb_data[229]``  out  M5     61.980  170.058  top   292
235    ``fb_data[230]``  out  M5     62.172  170.058  top   293
236    ``fb_data[231]``  out  M5     62.364  170.058  top   294
237    ``fb_data[232]``  out  M5     62.556  170.058  top   295
238    ``fb_data[233]``  out  M5     62.748  170.058  top   296
239    ``fb_data[234]``  out  M5     62.940  170.058  top   297
240    ``fb_data[235]``  out  M5     63.132  170.058  top   298
241    ``fb_data[236]``  out  M5     63.324  170.058  top   299
242    ``fb_data[237]``  out  M5     63.516  170.058  top   300
243    ``fb_data[238]``  out  M5     63.708  170.058  top   301
244    ``fb_data[239]``  out  M5     63.900  170.058  top   302
245    ``fb_data[240]``  out  M5     64.092  170.058  top   303
246    ``fb_data[241]``  out  M5     64.284  170.058  top   304
247    ``fb_data[242]``  out  M5     64.476  170.058  top   305
248    ``fb_data[243]``  out  M5     64.668  170.058  top   306
249    ``fb_data[244]``  out  M5     64.860  170.058  top   307
250    ``fb_data[245]``  out  M5     65.052  170.058  top   308
251    ``fb_data[246]``  out  M5     65.244  170.058  top   309
252    ``fb_data[247]``  out  M5     65.436  170.058  top   310
253    ``fb_data[248]``  out  M5     65.628  170.058  top   311
254    ``fb_data[249]``  out  M5     65.820  170.058  top   312
255    ``fb_data[250]``  out  M5     66.012  170.058  top   313
256    ``fb_data[251]``  out  M5     66.204  170.058  top   314
257    ``fb_data[252]``  out  M5     66.396  170.058  top   315
258    ``fb_data[253]``  out  M5     66.588  170.058  top   316
259    ``fb_data[254]``  out  M5     66.780  170.058  top   317
260    ``fb_data[255]``  out  M5     66.972  170.058  top   318
=====  ================  ===  =====  ======  =======  ====  ==========

Arbiter (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~~

17 pins on the top edge, M5, from x = 27.804 to 30.876 um.

=====  ====================  ===  =====  ======  =======  ====  ==========
Order  Pin                   Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ====================  ===  =====  ======  =======  ====  ==========
1      ``ar_frames[0]``      out  M5     27.804  170.058  top   133
2      ``ar_frames[1]``      out  M5     27.996  170.058  top   134
3      ``ar_frames[2]``      out  M5     28.188  170.058  top   135
4      ``ar_frames[3]``      out  M5     28.380  170.058  top   136
5      ``ar_frames[4]``      out  M5     28.572  170.058  top   137
6      ``ar_beats[0]``       out  M5     28.764  170.058  top   138
7      ``ar_beats[1]``       out  M5     28.956  170.058  top   139
8      ``ar_beats[2]``       out  M5     29.148  170.058  top   140
9      ``ar_beats[3]``       out  M5     29.340  170.058  top   141
10     ``ar_beats[4]``       out  M5     29.532  170.058  top   142
11     ``ar_beats_next[0]``  out  M5     29.724  170.058  top   143
12     ``ar_beats_next[1]``  out  M5     29.916  170.058  top   144
13     ``ar_beats_next[2]``  out  M5     30.108  170.058  top   145
14     ``ar_beats_next[3]``  out  M5     30.300  170.058  top   146
15     ``ar_beats_next[4]``  out  M5     30.492  170.058  top   147
16     ``ar_unacked``        out  M5     30.684  170.058  top   148
17     ``ar_grant``          in   M5     30.876  170.058  top   149
=====  ====================  ===  =====  ======  =======  ====  ==========

Replay (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~

15 pins on the top edge, M5, from x = 31.068 to 33.756 um.

=====  ==============  ===  =====  ======  =======  ====  ==========
Order  Pin             Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ==============  ===  =====  ======  =======  ====  ==========
1      ``rp_valid``    in   M5     31.068  170.058  top   150
2      ``rp_nak``      in   M5     31.260  170.058  top   151
3      ``rp_oldest``   in   M5     31.452  170.058  top   152
4      ``rp_seq[0]``   in   M5     31.644  170.058  top   153
5      ``rp_seq[1]``   in   M5     31.836  170.058  top   154
6      ``rp_seq[2]``   in   M5     32.028  170.058  top   155
7      ``rp_seq[3]``   in   M5     32.220  170.058  top   156
8      ``rp_seq[4]``   in   M5     32.412  170.058  top   157
9      ``rp_seq[5]``   in   M5     32.604  170.058  top   158
10     ``rp_seq[6]``   in   M5     32.796  170.058  top   159
11     ``rp_seq[7]``   in   M5     32.988  170.058  top   160
12     ``rp_seq[8]``   in   M5     33.180  170.058  top   161
13     ``rp_seq[9]``   in   M5     33.372  170.058  top   162
14     ``rp_seq[10]``  in   M5     33.564  170.058  top   163
15     ``rp_seq[11]``  in   M5     33.756  170.058  top   164
=====  ==============  ===  =====  ======  =======  ====  ==========

Configuration (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

9 pins on the top edge, M5, from x = 36.060 to 37.596 um.

=====  =================  ===  =====  ======  =======  ====  ==========
Order  Pin                Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  =================  ===  =====  ======  =======  ====  ==========
1      ``cf_port_id[0]``  in   M5     36.060  170.058  top   166
2      ``cf_port_id[1]``  in   M5     36.252  170.058  top   167
3      ``cf_port_id[2]``  in   M5     36.444  170.058  top   168
4      ``cf_enable``      in   M5     36.636  170.058  top   169
5      ``cf_inject[0]``   in   M5     36.828  170.058  top   170
6      ``cf_inject[1]``   in   M5     37.020  170.058  top   171
7      ``cf_inject[2]``   in   M5     37.212  170.058  top   172
8      ``cf_inject[3]``   in   M5     37.404  170.058  top   173
9      ``cf_inject[4]``   in   M5     37.596  170.058  top   174
=====  =================  ===  =====  ======  =======  ====  ==========

Status (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~

6 pins on the top edge, M5, from x = 37.788 to 38.748 um.

=====  ======================  ===  =====  ======  =======  ====  ==========
Order  Pin                     Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ======================  ===  =====  ======  =======  ====  ==========
1      ``st_frame``            out  M5     37.788  170.058  top   175
2      ``st_rewind``           out  M5     37.980  170.058  top   176
3      ``st_ecc_corrected``    out  M5     38.172  170.058  top   177
4      ``st_ecc_uncorrected``  out  M5     38.364  170.058  top   178
5      ``st_dp_error``         out  M5     38.556  170.058  top   179
6      ``st_ack_error``        out  M5     38.748  170.058  top   180
=====  ======================  ===  =====  ======  =======  ====  ==========

Clock and reset (``rrb_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2 pins on the top edge, M5, from x = 33.996 to 40.668 um.

=====  =========  ===  =====  ======  =======  ====  ==========
Order  Pin        Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  =========  ===  =====  ======  =======  ====  ==========
1      ``clk``    in   M5     33.996  169.983  top   165
2      ``rst_n``  in   M5     40.668  170.058  top   190
=====  =========  ===  =====  ======  =======  ====  ==========

Scan (``rrb_port``)
~~~~~~~~~~~~~~~~~~~

9 pins on the top edge, M5, from x = 38.940 to 40.476 um.

=====  ===============  ===  =====  ======  =======  ====  ==========
Order  Pin              Dir  Layer  x (um)  y (um)   Edge  Edge order
=====  ===============  ===  =====  ======  =======  ====  ==========
1      ``scan_en``      in   M5     38.940  170.058  top   181
2      ``scan_in[0]``   in   M5     39.132  170.058  top   182
3      ``scan_in[1]``   in   M5     39.324  170.058  top   183
4      ``scan_in[2]``   in   M5     39.516  170.058  top   184
5      ``scan_in[3]``   in   M5     39.708  170.058  top   185
6      ``scan_out[0]``  out  M5     39.900  170.058  top   186
7      ``scan_out[1]``  out  M5     40.092  170.058  top   187
8      ``scan_out[2]``  out  M5     40.284  170.058  top   188
9      ``scan_out[3]``  out  M5     40.476  170.058  top   189
=====  ===============  ===  =====  ======  =======  ====  ==========
