r19: power table of release 1.3
===============================

Written by ``scripts/power_table.py`` (``make power-table``) from the sign-off run's power and
activity reports and the layout that it judged. Power is at TT on the workload's window; the
SRAM figures rest on typical-only views and are estimates.

Power by component (mW)
-----------------------

.. list-table::
   :header-rows: 1

   * - component
     - mW
   * - total (power_mw)
     - 93.77
   * - macros
     - 48.87
   * - of which the specification's fixed macro power
     - 20.90
   * - clock
     - 13.12
   * - sequential
     - 18.35
   * - combinational
     - 13.43
   * - leakage, inside the groups above
     - 1.23

Power by unit (mW)
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - total
     - flip-flops
     - other cells
   * - clock tree
     - 2053
     - 12.851
     - 0.000
     - 12.851
   * - lane 2
     - 5490
     - 3.455
     - 1.903
     - 1.552
   * - lane 1
     - 5487
     - 3.448
     - 1.910
     - 1.538
   * - lane 3
     - 5484
     - 3.417
     - 1.888
     - 1.529
   * - lane 4
     - 5479
     - 3.414
     - 1.882
     - 1.531
   * - lane 0
     - 5356
     - 3.404
     - 1.885
     - 1.519
   * - lane 5
     - 5401
     - 3.377
     - 1.873
     - 1.504
   * - lane 6
     - 5399
     - 3.368
     - 1.867
     - 1.501
   * - lane 7
     - 5395
     - 3.358
     - 1.866
     - 1.493
   * - sequencer
     - 3675
     - 2.920
     - 2.243
     - 0.677
   * - repair buffers and other
     - 752
     - 0.482
     - 0.009
     - 0.473
   * - stream
     - 1788
     - 0.412
     - 0.401
     - 0.011
   * - code generator
     - 2416
     - 0.377
     - 0.374
     - 0.003
   * - hold cells
     - 1815
     - 0.230
     - 0.000
     - 0.230
   * - APB and crossings
     - 705
     - 0.105
     - 0.101
     - 0.004
   * - reset tree
     - 147
     - 0.098
     - 0.098
     - 0.000
   * - sample port
     - 566
     - 0.071
     - 0.052
     - 0.019
   * - SRAM wrappers
     - 217
     - 0.065
     - 0.000
     - 0.065
   * - port buffers
     - 457
     - 0.050
     - 0.000
     - 0.050
   * - spare cells
     - 608
     - 0.001
     - 0.000
     - 0.000
   * - fill and taps
     - 84642
     - 0.000
     - 0.000
     - 0.000
   * - SRAM macros (Liberty and fixed)
     - 9
     - 48.866
     - 
     - 

SRAM macros: clock cycles and ce_in-high cycles per 100-cycle frame, power by pin class (mW)
--------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - cell
     - clocked cycles
     - ce_in high
     - clock pin
     - other inputs
     - other inputs by the views' energy
     - outputs
     - leakage
     - fixed
   * - u_code_even
     - fakeram_256x64
     - 99.9
     - 96.0
     - 2.956
     - 0.0003
     - 0.0091
     - 0.0097
     - 0.129
     - 2.20
   * - u_code_odd
     - fakeram_256x64
     - 99.9
     - 96.0
     - 2.956
     - 0.0003
     - 0.0100
     - 0.0040
     - 0.129
     - 2.20
   * - u_prm0
     - fakeram_256x128
     - 99.9
     - 96.5
     - 2.956
     - 0.0004
     - 0.0332
     - 0.0467
     - 0.129
     - 3.30
   * - u_prm1
     - fakeram_256x128
     - 99.9
     - 96.5
     - 2.956
     - 0.0004
     - 0.0329
     - 0.0226
     - 0.129
     - 3.30
   * - u_prm2
     - fakeram_256x128
     - 99.9
     - 96.5
     - 2.956
     - 0.0004
     - 0.0319
     - 0.0550
     - 0.129
     - 3.30
   * - u_state_a_hi
     - fakeram7_128x64
     - 99.9
     - 96.0
     - 2.956
     - 0.0004
     - 0.0829
     - 0.0014
     - 0.129
     - 1.65
   * - u_state_a_lo
     - fakeram7_128x64
     - 99.9
     - 96.0
     - 2.956
     - 0.0004
     - 0.2982
     - 0.0140
     - 0.129
     - 1.65
   * - u_state_b_hi
     - fakeram7_128x64
     - 99.9
     - 96.0
     - 2.956
     - 0.0004
     - 0.0829
     - 0.0065
     - 0.129
     - 1.65
   * - u_state_b_lo
     - fakeram7_128x64
     - 99.9
     - 96.0
     - 2.956
     - 0.0004
     - 0.2982
     - 0.0387
     - 0.129
     - 1.65

Flip-flops by unit
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - behind a gate
     - share
     - mW
     - mW behind a gate
   * - APB and crossings
     - 180
     - 12
     - 7%
     - 0.101
     - 0.000
   * - code generator
     - 271
     - 0
     - 0%
     - 0.374
     - 0.000
   * - lane 0
     - 806
     - 791
     - 98%
     - 1.885
     - 1.864
   * - lane 1
     - 806
     - 791
     - 98%
     - 1.910
     - 1.889
   * - lane 2
     - 806
     - 791
     - 98%
     - 1.903
     - 1.883
   * - lane 3
     - 806
     - 791
     - 98%
     - 1.888
     - 1.867
   * - lane 4
     - 806
     - 791
     - 98%
     - 1.882
     - 1.862
   * - lane 5
     - 806
     - 791
     - 98%
     - 1.873
     - 1.852
   * - lane 6
     - 806
     - 791
     - 98%
     - 1.867
     - 1.846
   * - lane 7
     - 806
     - 791
     - 98%
     - 1.866
     - 1.845
   * - repair buffers and other
     - 9
     - 0
     - 0%
     - 0.009
     - 0.000
   * - reset tree
     - 73
     - 0
     - 0%
     - 0.098
     - 0.000
   * - sample port
     - 257
     - 256
     - 100%
     - 0.052
     - 0.051
   * - sequencer
     - 1138
     - 0
     - 0%
     - 2.243
     - 0.000
   * - stream
     - 635
     - 384
     - 60%
     - 0.401
     - 0.064

Clock gates (copies together): flip-flops below each and the share of cycles it is open
---------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - gate
     - flip-flops
     - open
     - flip-flop mW
   * - u_apb/u_lane_gate/u_cell
     - 8
     - 0.0%
     - 0.000
   * - u_apb/u_scale_gate/u_cell
     - 4
     - 0.0%
     - 0.000
   * - u_render/g_lane[0].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.864
   * - u_render/g_lane[1].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.889
   * - u_render/g_lane[2].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.883
   * - u_render/g_lane[3].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.867
   * - u_render/g_lane[4].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.862
   * - u_render/g_lane[5].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.852
   * - u_render/g_lane[6].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.846
   * - u_render/g_lane[7].u_lane/u_gate/u_cell
     - 791
     - 99.9%
     - 1.845
   * - u_render/u_port_gate/u_cell
     - 256
     - 1.0%
     - 0.051
   * - u_stream/g_beat[0].u_gate/u_cell
     - 128
     - 0.5%
     - 0.022
   * - u_stream/g_beat[1].u_gate/u_cell
     - 128
     - 0.5%
     - 0.021
   * - u_stream/g_beat[2].u_gate/u_cell
     - 128
     - 0.5%
     - 0.022

The 30 register groups that draw most (lanes together)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - flip-flops
     - clock
     - changes a cycle
     - mW
   * - lanes
     - falling_offset5_q
     - 568
     - gated
     - 0.242
     - 1.282
   * - lanes
     - rising_offset5_q
     - 568
     - gated
     - 0.242
     - 1.279
   * - lanes
     - gain7_q
     - 384
     - gated
     - 0.237
     - 1.261
   * - lanes
     - g_half.sum10_q
     - 464
     - gated
     - 0.175
     - 1.148
   * - lanes
     - g_half.value7_q
     - 320
     - gated
     - 0.242
     - 1.099
   * - lanes
     - g_half.round11_q
     - 464
     - gated
     - 0.175
     - 0.968
   * - lanes
     - g_half.product9_q
     - 336
     - gated
     - 0.238
     - 0.909
   * - lanes
     - g_half.scaled12_q
     - 464
     - gated
     - 0.095
     - 0.778
   * - lanes
     - shift10_q
     - 384
     - gated
     - 0.000
     - 0.530
   * - lanes
     - g_half.upper8_q
     - 176
     - gated
     - 0.232
     - 0.489
   * - lanes
     - g_half.out13_q
     - 256
     - gated
     - 0.150
     - 0.484
   * - lanes
     - g_half.middle8_q
     - 176
     - gated
     - 0.205
     - 0.469
   * - lanes
     - g_half.high8_q
     - 176
     - gated
     - 0.233
     - 0.454
   * - sequencer
     - lane_delay
     - 176
     - free
     - 0.240
     - 0.425
   * - lanes
     - g_half.low8_q
     - 176
     - gated
     - 0.216
     - 0.424
   * - lanes
     - delay4_q
     - 176
     - gated
     - 0.240
     - 0.412
   * - lanes
     - delay3_q
     - 176
     - gated
     - 0.240
     - 0.404
   * - sequencer
     - lane_carrier
     - 152
     - free
     - 0.169
     - 0.298
   * - sequencer
     - lane_code
     - 176
     - free
     - 0.076
     - 0.277
   * - lanes
     - gain3_q
     - 96
     - gated
     - 0.237
     - 0.271
   * - lanes
     - offset4_q
     - 96
     - gated
     - 0.242
     - 0.249
   * - lanes
     - gain4_q
     - 96
     - gated
     - 0.237
     - 0.246
   * - lanes
     - gain5_q
     - 96
     - gated
     - 0.237
     - 0.242
   * - lanes
     - gain6_q
     - 96
     - gated
     - 0.237
     - 0.236
   * - lanes
     - offset3_q
     - 96
     - gated
     - 0.242
     - 0.235
   * - sequencer
     - lane_gain
     - 96
     - free
     - 0.237
     - 0.230
   * - lanes
     - falling6_q
     - 72
     - gated
     - 0.236
     - 0.174
   * - sequencer
     - state_q
     - 77
     - free
     - 0.144
     - 0.168
   * - lanes
     - rising6_q
     - 72
     - gated
     - 0.235
     - 0.167
   * - sequencer
     - state_write_data
     - 77
     - free
     - 0.147
     - 0.145

Ungated flip-flops that change in fewer than 5% of cycles (groups of 8 or more)
-------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - flip-flops
     - changes a cycle
     - mW
   * - stream
     - ray_written
     - 96
     - 0.000
     - 0.133
   * - stream
     - shadow_written
     - 96
     - 0.000
     - 0.124
   * - code generator
     - shift_q
     - 88
     - 0.000
     - 0.121
   * - sequencer
     - lane_code
     - 72
     - 0.032
     - 0.101
   * - reset tree
     - rst_n
     - 73
     - 0.000
     - 0.098
   * - code generator
     - word
     - 64
     - 0.000
     - 0.088
   * - code generator
     - g2_q
     - 40
     - 0.000
     - 0.055
   * - code generator
     - g1_q
     - 40
     - 0.000
     - 0.055
   * - APB and crossings
     - hold_errors
     - 24
     - 0.000
     - 0.033
   * - sequencer
     - code_rate_q
     - 20
     - 0.002
     - 0.028
   * - sequencer
     - state_q
     - 16
     - 0.022
     - 0.023
   * - sequencer
     - state_write_data
     - 15
     - 0.023
     - 0.021
   * - stream
     - write_block
     - 12
     - 0.000
     - 0.017
   * - lane 5
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 7
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 6
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 3
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 1
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 4
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 2
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 0
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - stream
     - swap_group
     - 12
     - 0.000
     - 0.017
   * - code generator
     - count_q
     - 10
     - 0.000
     - 0.014
   * - code generator
     - prn_next_q
     - 10
     - 0.000
     - 0.014
   * - sequencer
     - even_word_q
     - 8
     - 0.040
     - 0.012
   * - sequencer
     - lane_first
     - 8
     - 0.010
     - 0.011
   * - sequencer
     - lane_active
     - 8
     - 0.010
     - 0.011
   * - sequencer
     - lane_enable
     - 8
     - 0.000
     - 0.011
   * - APB and crossings
     - cfg_lane_en
     - 8
     - 0.000
     - 0.011
   * - code generator
     - address
     - 8
     - 0.000
     - 0.011
   * - stream
     - index_count
     - 8
     - 0.000
     - 0.011
   * - stream
     - framing_count
     - 8
     - 0.000
     - 0.011
   * - code generator
     - taps
     - 8
     - 0.000
     - 0.011
   * - stream
     - epoch_count
     - 8
     - 0.000
     - 0.011
   * - APB and crossings
     - hold_sat
     - 8
     - 0.000
     - 0.011
   * - APB and crossings
     - sat_clear
     - 8
     - 0.000
     - 0.011
   * - APB and crossings
     - prdata
     - 25
     - 0.000
     - 0.003
   * - APB and crossings
     - status_errors
     - 24
     - 0.000
     - 0.003
   * - APB and crossings
     - status_sat
     - 8
     - 0.000
     - 0.001
   * - APB and crossings
     - hold_lane_en
     - 8
     - 0.000
     - 0.001
   * - APB and crossings
     - hold_sat_clear
     - 8
     - 0.000
     - 0.001
   * - APB and crossings
     - sat_clear_pending
     - 8
     - 0.000
     - 0.001

Hold cells by path class
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - input_port
     - 313
     - 0.083
   * - internal
     - 576
     - 0.124
   * - macro_input
     - 926
     - 0.023
   * - all
     - 1815
     - 0.230
