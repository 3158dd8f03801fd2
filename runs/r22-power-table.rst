r22: power table of release 1.4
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
     - 84.80
   * - macros
     - 45.18
   * - of which the specification's fixed macro power
     - 20.90
   * - clock
     - 11.72
   * - sequential
     - 15.11
   * - combinational
     - 12.78
   * - leakage, inside the groups above
     - 1.24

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
     - 2331
     - 11.335
     - 0.000
     - 11.335
   * - lane 0
     - 5450
     - 3.047
     - 1.577
     - 1.471
   * - lane 2
     - 5403
     - 3.043
     - 1.584
     - 1.458
   * - lane 1
     - 5401
     - 3.032
     - 1.583
     - 1.449
   * - lane 3
     - 5400
     - 3.014
     - 1.566
     - 1.448
   * - lane 4
     - 5399
     - 3.011
     - 1.567
     - 1.444
   * - lane 5
     - 5454
     - 3.002
     - 1.553
     - 1.449
   * - lane 7
     - 5370
     - 2.940
     - 1.539
     - 1.401
   * - lane 6
     - 5369
     - 2.938
     - 1.536
     - 1.402
   * - sequencer
     - 3635
     - 2.908
     - 2.241
     - 0.667
   * - repair buffers and other
     - 719
     - 0.499
     - 0.009
     - 0.490
   * - SRAM wrappers
     - 218
     - 0.198
     - 0.000
     - 0.198
   * - hold cells
     - 1731
     - 0.188
     - 0.000
     - 0.188
   * - stream
     - 1819
     - 0.161
     - 0.146
     - 0.015
   * - APB and crossings
     - 703
     - 0.105
     - 0.100
     - 0.004
   * - reset tree
     - 147
     - 0.098
     - 0.098
     - 0.000
   * - port buffers
     - 457
     - 0.049
     - 0.000
     - 0.049
   * - sample port
     - 574
     - 0.039
     - 0.008
     - 0.031
   * - code generator
     - 2478
     - 0.007
     - 0.004
     - 0.004
   * - spare cells
     - 608
     - 0.001
     - 0.000
     - 0.000
   * - fill and taps
     - 84013
     - 0.000
     - 0.000
     - 0.000
   * - SRAM macros (Liberty and fixed)
     - 9
     - 45.185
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
     - 95.9
     - 96.0
     - 2.838
     - 0.0003
     - 0.0091
     - 0.0060
     - 0.129
     - 2.20
   * - u_code_odd
     - fakeram_256x64
     - 6.3
     - 6.4
     - 0.188
     - 0.0003
     - 0.0100
     - 0.0003
     - 0.129
     - 2.20
   * - u_prm0
     - fakeram_256x128
     - 96.4
     - 96.5
     - 2.854
     - 0.0004
     - 0.0332
     - 0.0394
     - 0.129
     - 3.30
   * - u_prm1
     - fakeram_256x128
     - 96.4
     - 96.5
     - 2.854
     - 0.0004
     - 0.0329
     - 0.0210
     - 0.129
     - 3.30
   * - u_prm2
     - fakeram_256x128
     - 96.4
     - 96.5
     - 2.854
     - 0.0004
     - 0.0319
     - 0.0604
     - 0.129
     - 3.30
   * - u_state_a_hi
     - fakeram7_128x64
     - 95.9
     - 96.0
     - 2.838
     - 0.0004
     - 0.0829
     - 0.0016
     - 0.129
     - 1.65
   * - u_state_a_lo
     - fakeram7_128x64
     - 95.9
     - 96.0
     - 2.838
     - 0.0004
     - 0.2982
     - 0.0122
     - 0.129
     - 1.65
   * - u_state_b_hi
     - fakeram7_128x64
     - 95.9
     - 96.0
     - 2.838
     - 0.0004
     - 0.0829
     - 0.0064
     - 0.129
     - 1.65
   * - u_state_b_lo
     - fakeram7_128x64
     - 95.9
     - 96.0
     - 2.838
     - 0.0004
     - 0.2982
     - 0.0364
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
     - 0.100
     - 0.000
   * - code generator
     - 271
     - 269
     - 99%
     - 0.004
     - 0.001
   * - lane 0
     - 806
     - 791
     - 98%
     - 1.577
     - 1.556
   * - lane 1
     - 806
     - 791
     - 98%
     - 1.583
     - 1.563
   * - lane 2
     - 806
     - 791
     - 98%
     - 1.584
     - 1.564
   * - lane 3
     - 806
     - 791
     - 98%
     - 1.566
     - 1.546
   * - lane 4
     - 806
     - 791
     - 98%
     - 1.567
     - 1.546
   * - lane 5
     - 806
     - 791
     - 98%
     - 1.553
     - 1.533
   * - lane 6
     - 806
     - 791
     - 98%
     - 1.536
     - 1.516
   * - lane 7
     - 806
     - 791
     - 98%
     - 1.539
     - 1.518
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
     - 0.008
     - 0.006
   * - sequencer
     - 1141
     - 0
     - 0%
     - 2.241
     - 0.000
   * - stream
     - 635
     - 576
     - 91%
     - 0.146
     - 0.065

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
     - 593
     - 99.9%
     - 1.536
   * - u_render/g_lane[0].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[0].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[1].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.543
   * - u_render/g_lane[1].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[1].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[2].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.544
   * - u_render/g_lane[2].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[2].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[3].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.525
   * - u_render/g_lane[3].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[3].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[4].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.526
   * - u_render/g_lane[4].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[4].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[5].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.513
   * - u_render/g_lane[5].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[5].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[6].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.496
   * - u_render/g_lane[6].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[6].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[7].u_lane/u_gate/u_cell
     - 593
     - 99.9%
     - 1.498
   * - u_render/g_lane[7].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.019
   * - u_render/g_lane[7].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/u_codegen/u_gate/u_cell
     - 269
     - 0.0%
     - 0.001
   * - u_render/u_port_gate/u_cell
     - 256
     - 1.0%
     - 0.006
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
   * - u_stream/g_flags[0].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[10].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[11].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[1].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[2].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[3].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[4].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[5].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[6].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[7].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[8].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000
   * - u_stream/g_flags[9].u_gate/u_cell
     - 16
     - 0.1%
     - 0.000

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
     - 1.280
   * - lanes
     - rising_offset5_q
     - 568
     - gated
     - 0.242
     - 1.276
   * - lanes
     - gain7_q
     - 384
     - gated
     - 0.237
     - 1.264
   * - lanes
     - g_half.sum10_q
     - 464
     - gated
     - 0.175
     - 1.157
   * - lanes
     - g_half.value7_q
     - 320
     - gated
     - 0.242
     - 1.107
   * - lanes
     - g_half.product9_q
     - 336
     - gated
     - 0.238
     - 0.911
   * - lanes
     - g_half.upper8_q
     - 176
     - gated
     - 0.232
     - 0.474
   * - lanes
     - g_half.middle8_q
     - 176
     - gated
     - 0.205
     - 0.470
   * - lanes
     - g_half.high8_q
     - 176
     - gated
     - 0.233
     - 0.443
   * - lanes
     - delay4_q
     - 176
     - gated
     - 0.240
     - 0.442
   * - sequencer
     - lane_delay
     - 176
     - free
     - 0.240
     - 0.428
   * - lanes
     - g_half.low8_q
     - 176
     - gated
     - 0.216
     - 0.422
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
     - 0.299
   * - lanes
     - gain3_q
     - 96
     - gated
     - 0.237
     - 0.280
   * - sequencer
     - lane_code
     - 176
     - free
     - 0.076
     - 0.278
   * - lanes
     - offset4_q
     - 96
     - gated
     - 0.242
     - 0.258
   * - lanes
     - gain4_q
     - 96
     - gated
     - 0.237
     - 0.253
   * - lanes
     - offset3_q
     - 96
     - gated
     - 0.242
     - 0.245
   * - lanes
     - gain5_q
     - 96
     - gated
     - 0.237
     - 0.243
   * - lanes
     - gain6_q
     - 96
     - gated
     - 0.237
     - 0.239
   * - sequencer
     - lane_gain
     - 96
     - free
     - 0.237
     - 0.229
   * - lanes
     - falling6_q
     - 72
     - gated
     - 0.236
     - 0.170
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
   * - lanes
     - enabled_q
     - 96
     - free
     - 0.000
     - 0.133
   * - lanes
     - g_half.round11_q
     - 464
     - gated
     - 0.002
     - 0.118
   * - sequencer
     - even_word_q
     - 64
     - free
     - 0.076
     - 0.112
   * - lanes
     - g_half.sign9_q
     - 32
     - gated
     - 0.244
     - 0.105

Ungated flip-flops that change in fewer than 5% of cycles (groups of 8 or more)
-------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - flip-flops
     - changes a cycle
     - mW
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
   * - sequencer
     - odd_word_q
     - 64
     - 0.007
     - 0.087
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
   * - lane 6
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 1
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 2
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 7
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 5
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 3
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - lane 4
     - enabled_q
     - 12
     - 0.000
     - 0.017
   * - stream
     - swap_group
     - 12
     - 0.000
     - 0.017
   * - lane 0
     - enabled_q
     - 12
     - 0.000
     - 0.017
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
   * - APB and crossings
     - cfg_lane_en
     - 8
     - 0.000
     - 0.011
   * - stream
     - epoch_count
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
   * - sequencer
     - lane_enable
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
     - hold_sat_clear
     - 8
     - 0.000
     - 0.001
   * - APB and crossings
     - hold_lane_en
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
     - 280
     - 0.074
   * - internal
     - 463
     - 0.093
   * - macro_input
     - 988
     - 0.020
   * - all
     - 1731
     - 0.188
