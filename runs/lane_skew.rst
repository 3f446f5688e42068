Per-lane skew, flat top
=======================

This is the per-lane skew report of the flat ``tdec_top`` with extracted
parasitics at SS and FF, written by ``make lane-skew`` (``checks/lane_skew.tcl``)
on the routed layouts of commit 2509fd3 (the partition rebuilt after the
header-cut fix, the top rebuilt on its views). Every lane meets both budgets at
both corners: its ten pin-to-D delays lie within 30 ps of each other and its
ten capture clocks within 25 ps.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin-to-D spread SS
     - Pin-to-D spread FF
     - Capture clock spread SS and FF
   * - 0
     - 3.6 ps
     - 2.5 ps
     - 0.1 ps
   * - 1
     - 14.0 ps
     - 11.4 ps
     - 0.1 ps
   * - 2
     - 0.9 ps
     - 0.6 ps
     - 0.1 ps
   * - 3
     - 0.8 ps
     - 0.5 ps
     - 0.1 ps

The reports as written follow.

Report at SS
------------

.. code-block:: text

   Lane capture skew at SS in the flat tdec_top
   Top parasitics build/checks/views/build-top_flow-final-tdec_top/tdec_top.spef, extracted
   Partition parasitics build/chan_flow/views/tdec_chan_SS.spef, extracted
   Pin-to-D is from the lane pin to the capture flop's D. The clock is its arrival at the flop's CLK from rx_clkN.
   Late figures are those of setup analysis and early ones those of hold, with the SDC's derates.
   
   Lane 0
     input            capture flop                                D late   D early CLK early  CLK late
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         79.1      75.0     162.9     187.0
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         80.3      76.1     162.9     187.0
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         80.6      76.2     162.9     187.0
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         80.3      76.0     163.0     187.1
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         80.6      76.3     163.0     187.1
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         79.8      75.7     163.0     187.1
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         82.3      77.6     163.0     187.1
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         80.5      76.3     163.0     187.1
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           82.7      78.0     163.0     187.1
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             79.4      75.3     162.9     187.0
     lane_skew lane0 SS pin_to_d      spread    3.6 ps  limit 30 ps  pass
     lane_skew lane0 SS capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        183.5     162.3     250.1     285.0
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        190.1     168.2     250.1     285.0
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        176.1     155.6     250.1     285.0
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        189.1     167.4     250.1     285.1
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        180.5     159.5     250.1     285.1
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        179.5     158.7     250.2     285.1
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        184.5     163.1     250.1     285.0
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        182.6     161.4     250.2     285.1
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          181.4     160.3     250.1     285.1
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            183.2     162.0     250.1     285.0
     lane_skew lane1 SS pin_to_d      spread   14.0 ps  limit 30 ps  pass
     lane_skew lane1 SS capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         79.1      69.9     152.7     175.5
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         79.2      70.0     152.7     175.5
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         79.3      70.1     152.7     175.5
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         79.7      70.4     152.8     175.6
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         79.6      70.4     152.8     175.6
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         80.0      70.7     152.8     175.6
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         80.0      70.7     152.8     175.6
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         79.3      70.1     152.8     175.6
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           79.7      70.4     152.8     175.6
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             79.4      70.1     152.7     175.5
     lane_skew lane2 SS pin_to_d      spread    0.9 ps  limit 30 ps  pass
     lane_skew lane2 SS capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         78.2      69.2     151.8     174.4
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         78.1      69.1     151.8     174.4
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         77.8      68.8     151.8     174.4
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         78.1      69.1     151.8     174.5
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         77.9      68.8     151.8     174.5
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         77.6      68.6     151.8     174.5
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         78.1      69.0     151.8     174.5
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         77.6      68.6     151.9     174.5
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           78.3      69.3     151.8     174.5
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             77.5      68.5     151.8     174.4
     lane_skew lane3 SS pin_to_d      spread    0.8 ps  limit 30 ps  pass
     lane_skew lane3 SS capture_clock spread    0.1 ps  limit 25 ps  pass

Report at FF
------------

.. code-block:: text

   Lane capture skew at FF in the flat tdec_top
   Top parasitics build/checks/views/build-top_flow-final-tdec_top/tdec_top.spef, extracted
   Partition parasitics build/chan_flow/views/tdec_chan_FF.spef, extracted
   Pin-to-D is from the lane pin to the capture flop's D. The clock is its arrival at the flop's CLK from rx_clkN.
   Late figures are those of setup analysis and early ones those of hold, with the SDC's derates.
   
   Lane 0
     input            capture flop                                D late   D early CLK early  CLK late
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         42.8      38.1     104.0     119.0
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         43.8      39.0     104.0     119.0
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         43.8      39.0     104.0     119.0
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         43.5      38.7     104.1     119.1
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         43.9      39.1     104.1     119.1
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         43.3      38.6     104.1     119.1
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         44.8      39.9     104.1     119.1
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         43.8      39.1     104.1     119.1
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           45.3      40.4     104.1     119.1
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             42.8      38.1     104.0     119.0
     lane_skew lane0 FF pin_to_d      spread    2.5 ps  limit 30 ps  pass
     lane_skew lane0 FF capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        106.6      94.1     156.0     177.6
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        112.7      99.6     156.0     177.6
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        101.3      89.3     156.0     177.5
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        111.6      98.5     156.1     177.6
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        104.1      91.8     156.0     177.6
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        104.4      92.1     156.1     177.7
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        107.3      94.6     156.0     177.6
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        106.7      94.0     156.1     177.7
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          104.2      91.9     156.0     177.6
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            107.4      94.8     156.0     177.6
     lane_skew lane1 FF pin_to_d      spread   11.4 ps  limit 30 ps  pass
     lane_skew lane1 FF capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         38.6      34.3      97.9     112.1
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         38.8      34.4      97.9     112.1
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         38.7      34.4      97.9     112.1
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         39.0      34.6      98.0     112.2
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         38.9      34.6      98.0     112.2
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         39.2      34.8      98.0     112.2
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         39.1      34.7      98.0     112.2
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         38.7      34.3      98.0     112.2
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           38.9      34.5      98.0     112.2
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             38.8      34.5      97.9     112.1
     lane_skew lane2 FF pin_to_d      spread    0.6 ps  limit 30 ps  pass
     lane_skew lane2 FF capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         38.0      33.8      97.3     111.4
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         38.0      33.7      97.3     111.4
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         37.7      33.5      97.3     111.4
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         37.9      33.7      97.4     111.5
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         37.7      33.5      97.4     111.5
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         37.5      33.4      97.4     111.5
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         37.8      33.6      97.4     111.5
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         37.5      33.3      97.4     111.5
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           37.9      33.7      97.4     111.5
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             37.4      33.3      97.3     111.4
     lane_skew lane3 FF pin_to_d      spread    0.5 ps  limit 30 ps  pass
     lane_skew lane3 FF capture_clock spread    0.1 ps  limit 25 ps  pass
