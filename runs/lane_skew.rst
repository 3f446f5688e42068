Per-lane skew, flat top
=======================

This is the per-lane skew report of the flat ``tdec_top`` with extracted
parasitics at SS and FF, written by ``checks/lane_skew.tcl`` (``make lane-skew``,
part of ``make checks``) in the ``make signoff`` run of commit 6d09510, the layouts of release 1.1. Every lane
meets both budgets at both corners: its ten pin-to-D delays lie within 30 ps of
each other and its ten capture clocks within 25 ps. Lane 1 crosses about
190 um of the top to reach ``u_chan1``, so its spread is the largest.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin-to-D spread SS
     - Pin-to-D spread FF
     - Capture clock spread SS and FF
   * - 0
     - 2.2 ps
     - 1.6 ps
     - 0.1 ps and 0.1 ps
   * - 1
     - 8.9 ps
     - 7.4 ps
     - 0.1 ps and 0.1 ps
   * - 2
     - 3.0 ps
     - 2.0 ps
     - 0.1 ps and 0.1 ps
   * - 3
     - 1.1 ps
     - 0.8 ps
     - 0.1 ps and 0.1 ps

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
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         83.4      78.5     164.2     188.4
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         81.3      76.7     164.2     188.4
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         81.9      77.2     164.2     188.4
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         82.5      77.8     164.2     188.5
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         82.4      77.6     164.2     188.5
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         81.9      77.2     164.2     188.5
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         82.3      77.6     164.2     188.5
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         83.0      78.1     164.2     188.5
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           83.2      78.3     164.2     188.5
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             81.9      77.2     164.2     188.4
     lane_skew lane0 SS pin_to_d      spread    2.2 ps  limit 30 ps  pass
     lane_skew lane0 SS capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        194.0     171.8     254.3     289.6
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        191.9     169.8     254.3     289.6
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        198.4     175.6     254.3     289.6
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        191.8     169.7     254.4     289.7
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        189.5     167.8     254.3     289.7
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        194.5     172.4     254.4     289.7
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        189.6     167.8     254.3     289.7
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        193.8     171.6     254.4     289.7
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          191.3     169.5     254.3     289.7
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            197.3     174.8     254.3     289.6
     lane_skew lane1 SS pin_to_d      spread    8.9 ps  limit 30 ps  pass
     lane_skew lane1 SS capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         78.7      69.6     153.1     175.9
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         78.7      69.6     153.1     175.9
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         78.6      69.5     153.1     175.9
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         79.1      69.9     153.2     176.0
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         81.5      72.1     153.1     176.0
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         80.0      70.7     153.2     176.0
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         79.4      70.2     153.1     176.0
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         78.6      69.5     153.2     176.1
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           79.7      70.5     153.1     176.0
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             78.9      69.7     153.1     176.0
     lane_skew lane2 SS pin_to_d      spread    3.0 ps  limit 30 ps  pass
     lane_skew lane2 SS capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         78.7      69.6     152.0     174.7
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         79.0      69.9     152.0     174.7
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         78.1      69.0     152.0     174.7
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         78.1      69.0     152.1     174.8
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         77.9      68.9     152.1     174.8
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         78.3      69.3     152.1     174.8
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         78.9      69.8     152.0     174.8
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         78.3      69.2     152.1     174.8
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           78.7      69.6     152.1     174.8
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             78.5      69.4     152.0     174.7
     lane_skew lane3 SS pin_to_d      spread    1.1 ps  limit 30 ps  pass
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
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         45.5      40.5     104.9     120.2
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         43.9      39.1     104.9     120.2
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         44.6      39.7     104.9     120.1
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         45.0      40.1     105.0     120.2
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         44.7      39.8     105.0     120.2
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         44.5      39.6     105.0     120.3
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         45.0      40.0     105.0     120.2
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         45.0      40.1     105.0     120.3
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           45.2      40.2     105.0     120.2
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             44.2      39.4     105.0     120.2
     lane_skew lane0 FF pin_to_d      spread    1.6 ps  limit 30 ps  pass
     lane_skew lane0 FF capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        115.8     102.4     158.5     180.3
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        114.3     100.9     158.5     180.3
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        119.4     105.5     158.5     180.3
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        114.5     101.0     158.5     180.4
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        112.0      98.9     158.5     180.3
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        116.1     102.8     158.5     180.4
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        112.2      99.1     158.5     180.3
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        115.2     101.9     158.5     180.4
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          112.8      99.8     158.5     180.3
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            118.3     104.7     158.5     180.3
     lane_skew lane1 FF pin_to_d      spread    7.4 ps  limit 30 ps  pass
     lane_skew lane1 FF capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         38.3      34.0      98.1     112.3
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         38.3      34.0      98.1     112.3
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         38.2      34.0      98.1     112.3
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         38.6      34.3      98.2     112.4
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         40.1      35.6      98.2     112.4
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         39.2      34.9      98.2     112.4
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         38.7      34.4      98.1     112.4
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         38.2      33.9      98.2     112.4
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           38.9      34.5      98.2     112.4
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             38.4      34.1      98.1     112.3
     lane_skew lane2 FF pin_to_d      spread    2.0 ps  limit 30 ps  pass
     lane_skew lane2 FF capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         38.2      34.0      97.6     111.7
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         38.5      34.2      97.6     111.7
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         37.9      33.7      97.5     111.7
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         37.9      33.7      97.6     111.8
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         37.8      33.6      97.6     111.8
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         38.0      33.8      97.6     111.8
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         38.4      34.1      97.6     111.8
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         38.0      33.8      97.6     111.8
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           38.2      33.9      97.6     111.8
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             38.1      33.9      97.6     111.7
     lane_skew lane3 FF pin_to_d      spread    0.8 ps  limit 30 ps  pass
     lane_skew lane3 FF capture_clock spread    0.1 ps  limit 25 ps  pass
