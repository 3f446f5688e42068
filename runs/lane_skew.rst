Per-lane skew, flat top
=======================

This is the per-lane skew report of the flat ``tdec_top`` with extracted
parasitics at SS and FF, written by ``make lane-skew`` (``checks/lane_skew.tcl``)
on the routed layouts built from commit 0403648 (the partition after its
clock-leaf ECO, the top rebuilt on its views). Every lane meets both budgets at
both corners: its ten pin-to-D delays lie within 30 ps of each other and its
ten capture clocks within 25 ps.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin-to-D spread SS
     - Pin-to-D spread FF
     - Capture clock spread SS and FF
   * - 0
     - 2.2 ps
     - 1.4 ps
     - 0.1 ps
   * - 1
     - 7.3 ps
     - 7.1 ps
     - 0.1 ps
   * - 2
     - 2.8 ps
     - 1.9 ps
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
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         81.2      76.7     162.6     186.7
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         80.3      75.9     162.6     186.7
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         80.0      75.7     162.6     186.7
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         80.9      76.5     162.7     186.8
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         80.4      76.1     162.7     186.7
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         81.8      77.2     162.7     186.8
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         82.2      77.5     162.7     186.7
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         80.9      76.5     162.7     186.8
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           81.1      76.6     162.7     186.8
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             82.0      77.2     162.7     186.7
     lane_skew lane0 SS pin_to_d      spread    2.2 ps  limit 30 ps  pass
     lane_skew lane0 SS capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        179.5     158.6     246.0     280.4
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        182.4     161.4     246.0     280.4
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        185.5     164.0     246.0     280.4
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        181.0     160.0     246.1     280.5
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        183.2     162.0     246.1     280.5
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        179.3     158.6     246.1     280.5
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        178.8     158.1     246.1     280.5
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        179.5     158.7     246.1     280.5
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          179.8     159.0     246.1     280.5
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            178.2     157.5     246.0     280.4
     lane_skew lane1 SS pin_to_d      spread    7.3 ps  limit 30 ps  pass
     lane_skew lane1 SS capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         78.3      69.2     152.3     175.0
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         78.3      69.3     152.3     175.0
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         78.1      69.0     152.3     175.0
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         78.3      69.3     152.3     175.1
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         80.9      71.5     152.3     175.1
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         78.9      69.8     152.3     175.1
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         79.4      70.2     152.3     175.1
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         80.1      70.8     152.4     175.1
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           79.5      70.3     152.3     175.1
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             78.5      69.4     152.3     175.0
     lane_skew lane2 SS pin_to_d      spread    2.8 ps  limit 30 ps  pass
     lane_skew lane2 SS capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         78.6      69.5     151.8     174.5
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         78.5      69.4     151.8     174.5
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         77.9      68.9     151.8     174.5
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         78.2      69.1     151.9     174.6
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         78.0      68.9     151.9     174.6
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         78.1      69.0     151.9     174.6
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         78.7      69.6     151.9     174.6
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         78.2      69.1     151.9     174.6
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           78.7      69.6     151.9     174.6
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             78.2      69.1     151.8     174.5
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
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         44.0      39.2     103.7     118.7
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         43.4      38.6     103.7     118.7
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         43.3      38.5     103.7     118.7
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         44.0      39.2     103.8     118.8
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         43.7      38.9     103.8     118.8
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         44.7      39.8     103.8     118.8
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         44.7      39.8     103.8     118.7
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         43.9      39.1     103.8     118.8
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           44.2      39.3     103.8     118.8
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             44.2      39.3     103.7     118.7
     lane_skew lane0 FF pin_to_d      spread    1.4 ps  limit 30 ps  pass
     lane_skew lane0 FF capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        104.4      92.0     153.0     174.2
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        107.2      94.5     153.0     174.2
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        109.3      96.4     153.0     174.2
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        105.1      92.7     153.0     174.3
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        107.3      94.6     153.0     174.2
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        103.5      91.3     153.1     174.3
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        103.6      91.3     153.0     174.2
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        104.3      91.9     153.1     174.3
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          104.4      92.0     153.0     174.2
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            102.2      90.1     153.0     174.2
     lane_skew lane1 FF pin_to_d      spread    7.1 ps  limit 30 ps  pass
     lane_skew lane1 FF capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         38.0      33.8      97.6     111.7
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         38.0      33.8      97.6     111.7
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         37.8      33.6      97.6     111.7
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         37.9      33.7      97.6     111.8
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         39.7      35.3      97.6     111.7
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         38.4      34.1      97.6     111.8
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         38.7      34.3      97.6     111.7
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         39.1      34.7      97.6     111.8
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           38.9      34.5      97.6     111.7
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             38.2      33.9      97.6     111.7
     lane_skew lane2 FF pin_to_d      spread    1.9 ps  limit 30 ps  pass
     lane_skew lane2 FF capture_clock spread    0.1 ps  limit 25 ps  pass
   
   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         38.3      34.0      97.5     111.6
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         38.2      33.9      97.4     111.6
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         37.8      33.6      97.4     111.6
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         37.9      33.7      97.5     111.7
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         37.8      33.6      97.5     111.7
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         37.9      33.6      97.5     111.7
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         38.3      34.0      97.5     111.6
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         38.0      33.7      97.5     111.7
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           38.3      34.0      97.5     111.7
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             37.9      33.7      97.5     111.6
     lane_skew lane3 FF pin_to_d      spread    0.5 ps  limit 30 ps  pass
     lane_skew lane3 FF capture_clock spread    0.1 ps  limit 25 ps  pass
