Pinout
======

This file is written by ``scripts/pinout.tcl`` from the final database of run ``release_1_1`` and is not edited by hand. The script also compares the pad order with the floorplan's *Pad ring* and the pads of each edge with the specification's *Ports and pads*, and fails on any difference.

Pad 1 is the northernmost pad of the west edge, and the numbers run anticlockwise seen from above: west edge north to south, south edge west to east, east edge south to north and north edge east to west. Bond-pad centres are in micrometres from the die's lower-left corner (3562.56 um square). Clocks and modes come from the stand-alone SDC views of the hand-off.

===  ===================  =====  ==========================  =================  ===========  ==========  ==========  =====================================
pad  name                 side   cell                        direction          kind         bond pad x  bond pad y  clock, mode or rail
===  ===================  =====  ==========================  =================  ===========  ==========  ==========  =====================================
1    ``pad_iovdd_west``   west   ``sg13g2_IOPadIOVdd``       supply             I/O supply   98.00       3176.00     IOVDD
2    ``smp_ch[2]``        west   ``sg13g2_IOPadIn``          input              signal       98.00       3043.00     smp_clk
3    ``smp_ch[1]``        west   ``sg13g2_IOPadIn``          input              signal       98.00       2910.00     smp_clk
4    ``smp_ch[0]``        west   ``sg13g2_IOPadIn``          input              signal       98.00       2778.00     smp_clk
5    ``smp_iq``           west   ``sg13g2_IOPadIn``          input              signal       98.00       2645.00     smp_clk
6    ``smp_vld``          west   ``sg13g2_IOPadIn``          input              signal       98.00       2512.00     smp_clk
7    ``pad_vdd_west0``    west   ``sg13g2_IOPadVdd``         supply             core supply  98.00       2379.00     VDD
8    ``smp_d[11]``        west   ``sg13g2_IOPadIn``          input              signal       98.00       2246.00     smp_clk
9    ``smp_d[10]``        west   ``sg13g2_IOPadIn``          input              signal       98.00       2113.00     smp_clk
10   ``smp_d[9]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       1981.00     smp_clk
11   ``smp_clk``          west   ``sg13g2_IOPadIn``          input              signal       98.00       1848.00     clock, 40 ns (40 ns in shift)
12   ``smp_d[8]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       1715.00     smp_clk
13   ``smp_d[7]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       1582.00     smp_clk
14   ``smp_d[6]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       1449.00     smp_clk
15   ``pad_vss_west0``    west   ``sg13g2_IOPadVss``         supply             core supply  98.00       1316.00     VSS
16   ``smp_d[5]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       1183.00     smp_clk
17   ``smp_d[4]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       1051.00     smp_clk
18   ``smp_d[3]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       918.00      smp_clk
19   ``smp_d[2]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       785.00      smp_clk
20   ``smp_d[1]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       652.00      smp_clk
21   ``smp_d[0]``         west   ``sg13g2_IOPadIn``          input              signal       98.00       519.00      smp_clk
22   ``pad_iovss_west``   west   ``sg13g2_IOPadIOVss``       supply             I/O supply   98.00       386.00      IOVSS
23   ``pad_iovss_south``  south  ``sg13g2_IOPadIOVss``       supply             I/O supply   384.00      98.00       IOVSS
24   ``tst_si[0]``        south  ``sg13g2_IOPadIn``          input              signal       511.00      98.00       core_clk, scan shift
25   ``tst_si[1]``        south  ``sg13g2_IOPadIn``          input              signal       638.00      98.00       core_clk, scan shift
26   ``tst_si[2]``        south  ``sg13g2_IOPadIn``          input              signal       765.00      98.00       core_clk, scan shift
27   ``tst_si[3]``        south  ``sg13g2_IOPadIn``          input              signal       892.00      98.00       core_clk, scan shift
28   ``tst_si[4]``        south  ``sg13g2_IOPadIn``          input              signal       1019.00     98.00       smp_clk, scan shift
29   ``tst_si[5]``        south  ``sg13g2_IOPadIn``          input              signal       1146.00     98.00       spi_sck, scan shift
30   ``pad_vss_south0``   south  ``sg13g2_IOPadVss``         supply             core supply  1273.00     98.00       VSS
31   ``pad_vdd_south0``   south  ``sg13g2_IOPadVdd``         supply             core supply  1400.00     98.00       VDD
32   ``tst_so[0]``        south  ``sg13g2_IOPadOut16mA``     output             signal       1527.00     98.00       core_clk, scan shift
33   ``tst_so[1]``        south  ``sg13g2_IOPadOut16mA``     output             signal       1654.00     98.00       core_clk, scan shift
34   ``tst_so[2]``        south  ``sg13g2_IOPadOut16mA``     output             signal       1781.00     98.00       core_clk, scan shift
35   ``tst_so[3]``        south  ``sg13g2_IOPadOut16mA``     output             signal       1908.00     98.00       core_clk, scan shift
36   ``tst_so[4]``        south  ``sg13g2_IOPadOut16mA``     output             signal       2035.00     98.00       smp_clk, scan shift
37   ``tst_so[5]``        south  ``sg13g2_IOPadOut16mA``     output             signal       2162.00     98.00       spi_sck, scan shift
38   ``tst_mode``         south  ``sg13g2_IOPadIn``          input              signal       2290.00     98.00       mode pin: func 0, shift 1, mbist 0
39   ``tst_se``           south  ``sg13g2_IOPadIn``          input              signal       2417.00     98.00       mode pin: func 0, shift 1, mbist 0
40   ``tst_bist``         south  ``sg13g2_IOPadIn``          input              signal       2544.00     98.00       mode pin: func 0, shift 0, mbist 1
41   ``pad_vss_south1``   south  ``sg13g2_IOPadVss``         supply             core supply  2671.00     98.00       VSS
42   ``core_clk``         south  ``sg13g2_IOPadIn``          input              signal       2798.00     98.00       clock, 8.333 ns (40 ns in shift)
43   ``rst_n``            south  ``sg13g2_IOPadIn``          input              signal       2925.00     98.00       asynchronous, bounded at 20 ns
44   ``pad_vdd_south1``   south  ``sg13g2_IOPadVdd``         supply             core supply  3052.00     98.00       VDD
45   ``pad_iovdd_south``  south  ``sg13g2_IOPadIOVdd``       supply             I/O supply   3179.00     98.00       IOVDD
46   ``pad_iovss_east``   east   ``sg13g2_IOPadIOVss``       supply             I/O supply   3464.00     406.00      IOVSS
47   ``sts[0]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     578.00      level from core_clk, settles in 20 ns
48   ``sts[1]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     750.00      level from core_clk, settles in 20 ns
49   ``sts[2]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     922.00      level from core_clk, settles in 20 ns
50   ``sts[3]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     1094.00     level from core_clk, settles in 20 ns
51   ``pad_vss_east0``    east   ``sg13g2_IOPadVss``         supply             core supply  3464.00     1266.00     VSS
52   ``sts[4]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     1437.00     level from core_clk, settles in 20 ns
53   ``sts[5]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     1609.00     level from core_clk, settles in 20 ns
54   ``sts[6]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     1781.00     level from core_clk, settles in 20 ns
55   ``sts[7]``           east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     1953.00     level from core_clk, settles in 20 ns
56   ``irq``              east   ``sg13g2_IOPadOut16mA``     output             signal       3464.00     2125.00     level from core_clk, settles in 20 ns
57   ``pad_vdd_east0``    east   ``sg13g2_IOPadVdd``         supply             core supply  3464.00     2297.00     VDD
58   ``spi_miso``         east   ``sg13g2_IOPadTriOut16mA``  output, tri-state  signal       3464.00     2469.00     spi_sck
59   ``spi_mosi``         east   ``sg13g2_IOPadIn``          input              signal       3464.00     2641.00     spi_sck falling
60   ``spi_sck``          east   ``sg13g2_IOPadIn``          input              signal       3464.00     2813.00     clock, 50 ns (40 ns in shift)
61   ``spi_csn``          east   ``sg13g2_IOPadIn``          input              signal       3464.00     2985.00     spi_sck falling
62   ``pad_iovdd_east``   east   ``sg13g2_IOPadIOVdd``       supply             I/O supply   3464.00     3157.00     IOVDD
63   ``pad_iovdd_north``  north  ``sg13g2_IOPadIOVdd``       supply             I/O supply   2999.00     3464.00     IOVDD
64   ``pad_vss_north1``   north  ``sg13g2_IOPadVss``         supply             core supply  2512.00     3464.00     VSS
65   ``pad_vdd_north1``   north  ``sg13g2_IOPadVdd``         supply             core supply  2025.00     3464.00     VDD
66   ``pad_vss_north0``   north  ``sg13g2_IOPadVss``         supply             core supply  1538.00     3464.00     VSS
67   ``pad_vdd_north0``   north  ``sg13g2_IOPadVdd``         supply             core supply  1051.00     3464.00     VDD
68   ``pad_iovss_north``  north  ``sg13g2_IOPadIOVss``       supply             I/O supply   564.00      3464.00     IOVSS
===  ===================  =====  ==========================  =================  ===========  ==========  ==========  =====================================
