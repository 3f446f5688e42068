Per-lane skew, flat top
=======================

This is the per-lane skew report of the flat ``tdec_top`` with extracted
parasitics at SS and FF, written by ``checks/lane_skew.tcl`` (``make lane-skew``,
part of ``make checks``) in the ``make signoff`` run of commit ab72ed0, the release layouts. Every lane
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
     - 1.6 ps
     - 1.3 ps
     - 0.1 ps and 0.1 ps
   * - 1
     - 10.7 ps
     - 10.0 ps
     - 0.1 ps and 0.1 ps
   * - 2
     - 1.3 ps
     - 1.1 ps
     - 0.1 ps and 0.1 ps
   * - 3
     - 1.2 ps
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
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         81.8      77.1     163.5     187.6
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         81.9      77.2     163.5     187.6
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         81.4      76.9     163.5     187.5
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         81.6      77.0     163.5     187.6
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         82.6      77.8     163.5     187.6
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         81.0      76.4     163.5     187.7
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         82.2      77.5     163.5     187.6
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         82.1      77.4     163.5     187.7
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           82.0      77.3     163.5     187.6
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             81.8      77.1     163.5     187.6
     lane_skew lane0 SS pin_to_d      spread    1.6 ps  limit 30 ps  pass
     lane_skew lane0 SS capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        190.2     168.3     255.5     290.9
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        189.2     167.4     255.5     290.9
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        194.2     171.9     255.5     290.9
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        192.6     170.5     255.6     291.0
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        195.9     173.6     255.6     291.0
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        192.9     170.5     255.6     291.0
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        191.0     168.9     255.6     291.0
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        199.9     177.0     255.6     291.0
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          191.4     169.5     255.6     291.0
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            191.2     169.1     255.5     290.9
     lane_skew lane1 SS pin_to_d      spread   10.7 ps  limit 30 ps  pass
     lane_skew lane1 SS capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         80.4      71.1     153.3     176.2
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         80.5      71.2     153.3     176.1
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         80.5      71.2     153.3     176.1
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         81.0      71.6     153.3     176.2
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         80.6      71.3     153.3     176.2
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         80.8      71.4     153.4     176.3
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         79.7      70.5     153.3     176.2
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         80.5      71.1     153.4     176.3
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           80.9      71.5     153.3     176.2
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             80.4      71.1     153.3     176.2
     lane_skew lane2 SS pin_to_d      spread    1.3 ps  limit 30 ps  pass
     lane_skew lane2 SS capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         80.1      70.8     153.7     176.6
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         80.0      70.7     153.7     176.6
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         79.8      70.5     153.7     176.6
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         79.4      70.2     153.7     176.7
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         79.3      70.1     153.7     176.7
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         79.6      70.3     153.8     176.7
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         80.5      71.2     153.7     176.7
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         79.8      70.6     153.8     176.7
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           80.6      71.2     153.7     176.7
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             79.8      70.5     153.7     176.6
     lane_skew lane3 SS pin_to_d      spread    1.2 ps  limit 30 ps  pass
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
     lane0_data[7]    u_chan0/u_lane_rx.cap_data[7]$_DFF_P_         44.4      39.5     104.1     119.1
     lane0_data[6]    u_chan0/u_lane_rx.cap_data[6]$_DFF_P_         44.3      39.5     104.1     119.1
     lane0_data[5]    u_chan0/u_lane_rx.cap_data[5]$_DFF_P_         44.0      39.2     104.1     119.1
     lane0_data[4]    u_chan0/u_lane_rx.cap_data[4]$_DFF_P_         44.0      39.2     104.2     119.2
     lane0_data[3]    u_chan0/u_lane_rx.cap_data[3]$_DFF_P_         44.9      40.0     104.2     119.2
     lane0_data[2]    u_chan0/u_lane_rx.cap_data[2]$_DFF_P_         43.7      38.8     104.2     119.2
     lane0_data[1]    u_chan0/u_lane_rx.cap_data[1]$_DFF_P_         44.5      39.6     104.2     119.2
     lane0_data[0]    u_chan0/u_lane_rx.cap_data[0]$_DFF_P_         44.7      39.7     104.2     119.2
     lane0_valid      u_chan0/u_lane_rx.cap_valid$_DFF_P_           44.5      39.6     104.2     119.2
     lane0_sop        u_chan0/u_lane_rx.cap_sop$_DFF_P_             44.2      39.3     104.1     119.1
     lane_skew lane0 FF pin_to_d      spread    1.3 ps  limit 30 ps  pass
     lane_skew lane0 FF capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 1
     input            capture flop                                D late   D early CLK early  CLK late
     lane1_data[7]    u_chan1/u_lane_rx.cap_data[7]$_DFF_P_        112.5      99.2     158.6     180.5
     lane1_data[6]    u_chan1/u_lane_rx.cap_data[6]$_DFF_P_        111.1      98.1     158.6     180.5
     lane1_data[5]    u_chan1/u_lane_rx.cap_data[5]$_DFF_P_        114.9     101.4     158.6     180.5
     lane1_data[4]    u_chan1/u_lane_rx.cap_data[4]$_DFF_P_        114.3     100.9     158.7     180.6
     lane1_data[3]    u_chan1/u_lane_rx.cap_data[3]$_DFF_P_        116.7     103.2     158.7     180.6
     lane1_data[2]    u_chan1/u_lane_rx.cap_data[2]$_DFF_P_        114.5     101.1     158.7     180.6
     lane1_data[1]    u_chan1/u_lane_rx.cap_data[1]$_DFF_P_        112.8      99.5     158.7     180.6
     lane1_data[0]    u_chan1/u_lane_rx.cap_data[0]$_DFF_P_        121.0     106.9     158.7     180.6
     lane1_valid      u_chan1/u_lane_rx.cap_valid$_DFF_P_          112.4      99.3     158.7     180.6
     lane1_sop        u_chan1/u_lane_rx.cap_sop$_DFF_P_            112.5      99.2     158.6     180.5
     lane_skew lane1 FF pin_to_d      spread   10.0 ps  limit 30 ps  pass
     lane_skew lane1 FF capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 2
     input            capture flop                                D late   D early CLK early  CLK late
     lane2_data[7]    u_chan2/u_lane_rx.cap_data[7]$_DFF_P_         39.5      35.1      98.2     112.4
     lane2_data[6]    u_chan2/u_lane_rx.cap_data[6]$_DFF_P_         39.6      35.2      98.1     112.4
     lane2_data[5]    u_chan2/u_lane_rx.cap_data[5]$_DFF_P_         39.6      35.1      98.1     112.3
     lane2_data[4]    u_chan2/u_lane_rx.cap_data[4]$_DFF_P_         39.9      35.4      98.2     112.4
     lane2_data[3]    u_chan2/u_lane_rx.cap_data[3]$_DFF_P_         39.6      35.2      98.2     112.4
     lane2_data[2]    u_chan2/u_lane_rx.cap_data[2]$_DFF_P_         39.6      35.1      98.2     112.5
     lane2_data[1]    u_chan2/u_lane_rx.cap_data[1]$_DFF_P_         38.8      34.5      98.2     112.4
     lane2_data[0]    u_chan2/u_lane_rx.cap_data[0]$_DFF_P_         39.5      35.1      98.2     112.5
     lane2_valid      u_chan2/u_lane_rx.cap_valid$_DFF_P_           39.7      35.2      98.2     112.4
     lane2_sop        u_chan2/u_lane_rx.cap_sop$_DFF_P_             39.4      35.0      98.2     112.4
     lane_skew lane2 FF pin_to_d      spread    1.1 ps  limit 30 ps  pass
     lane_skew lane2 FF capture_clock spread    0.1 ps  limit 25 ps  pass

   Lane 3
     input            capture flop                                D late   D early CLK early  CLK late
     lane3_data[7]    u_chan3/u_lane_rx.cap_data[7]$_DFF_P_         39.3      34.9      98.5     112.8
     lane3_data[6]    u_chan3/u_lane_rx.cap_data[6]$_DFF_P_         39.2      34.8      98.5     112.8
     lane3_data[5]    u_chan3/u_lane_rx.cap_data[5]$_DFF_P_         39.0      34.6      98.5     112.7
     lane3_data[4]    u_chan3/u_lane_rx.cap_data[4]$_DFF_P_         38.7      34.4      98.5     112.8
     lane3_data[3]    u_chan3/u_lane_rx.cap_data[3]$_DFF_P_         38.7      34.4      98.5     112.8
     lane3_data[2]    u_chan3/u_lane_rx.cap_data[2]$_DFF_P_         38.9      34.5      98.6     112.9
     lane3_data[1]    u_chan3/u_lane_rx.cap_data[1]$_DFF_P_         39.4      35.0      98.5     112.8
     lane3_data[0]    u_chan3/u_lane_rx.cap_data[0]$_DFF_P_         39.0      34.6      98.6     112.9
     lane3_valid      u_chan3/u_lane_rx.cap_valid$_DFF_P_           39.5      35.1      98.5     112.8
     lane3_sop        u_chan3/u_lane_rx.cap_sop$_DFF_P_             39.1      34.7      98.5     112.8
     lane_skew lane3 FF pin_to_d      spread    0.8 ps  limit 30 ps  pass
     lane_skew lane3 FF capture_clock spread    0.1 ps  limit 25 ps  pass
