Run r26 power table (release 1.5, wide outline)
===============================================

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
     - 77.51
   * - macros
     - 41.18
   * - of which the specification's fixed macro power
     - 19.00
   * - clock
     - 11.05
   * - sequential
     - 13.65
   * - combinational
     - 11.63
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
     - 2418
     - 10.614
     - 0.000
     - 10.614
   * - lane 5
     - 5464
     - 2.781
     - 1.423
     - 1.359
   * - lane 4
     - 5406
     - 2.776
     - 1.431
     - 1.344
   * - lane 0
     - 5438
     - 2.730
     - 1.402
     - 1.327
   * - lane 3
     - 5396
     - 2.728
     - 1.407
     - 1.321
   * - lane 2
     - 5391
     - 2.708
     - 1.400
     - 1.308
   * - lane 7
     - 5387
     - 2.708
     - 1.398
     - 1.310
   * - lane 1
     - 5396
     - 2.707
     - 1.400
     - 1.307
   * - lane 6
     - 5376
     - 2.705
     - 1.405
     - 1.300
   * - sequencer
     - 3604
     - 2.617
     - 2.046
     - 0.571
   * - repair buffers and other
     - 716
     - 0.417
     - 0.008
     - 0.409
   * - hold cells
     - 1828
     - 0.212
     - 0.000
     - 0.212
   * - SRAM wrappers
     - 208
     - 0.157
     - 0.000
     - 0.157
   * - stream
     - 1812
     - 0.146
     - 0.132
     - 0.014
   * - APB and crossings
     - 705
     - 0.097
     - 0.093
     - 0.004
   * - reset tree
     - 149
     - 0.090
     - 0.090
     - 0.000
   * - port buffers
     - 457
     - 0.075
     - 0.000
     - 0.075
   * - sample port
     - 564
     - 0.053
     - 0.007
     - 0.046
   * - code generator
     - 2479
     - 0.009
     - 0.003
     - 0.005
   * - spare cells
     - 576
     - 0.001
     - 0.000
     - 0.000
   * - fill and taps
     - 82646
     - 0.000
     - 0.000
     - 0.000
   * - SRAM macros (Liberty and fixed)
     - 9
     - 41.178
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
     - 96.0
     - 96.0
     - 2.582
     - 0.0003
     - 0.0083
     - 0.0034
     - 0.129
     - 2.00
   * - u_code_odd
     - fakeram_256x64
     - 6.3
     - 6.3
     - 0.168
     - 0.0003
     - 0.0091
     - 0.0004
     - 0.129
     - 2.00
   * - u_prm0
     - fakeram_256x128
     - 96.5
     - 96.5
     - 2.597
     - 0.0004
     - 0.0302
     - 0.0305
     - 0.129
     - 3.00
   * - u_prm1
     - fakeram_256x128
     - 96.5
     - 96.5
     - 2.597
     - 0.0004
     - 0.0300
     - 0.0499
     - 0.129
     - 3.00
   * - u_prm2
     - fakeram_256x128
     - 96.5
     - 96.5
     - 2.597
     - 0.0004
     - 0.0290
     - 0.0179
     - 0.129
     - 3.00
   * - u_state_a_hi
     - fakeram7_128x64
     - 96.0
     - 96.0
     - 2.582
     - 0.0004
     - 0.0755
     - 0.0029
     - 0.129
     - 1.50
   * - u_state_a_lo
     - fakeram7_128x64
     - 96.0
     - 96.0
     - 2.582
     - 0.0004
     - 0.2716
     - 0.0069
     - 0.129
     - 1.50
   * - u_state_b_hi
     - fakeram7_128x64
     - 96.0
     - 96.0
     - 2.582
     - 0.0004
     - 0.0755
     - 0.0047
     - 0.129
     - 1.50
   * - u_state_b_lo
     - fakeram7_128x64
     - 96.0
     - 96.0
     - 2.582
     - 0.0004
     - 0.2716
     - 0.0267
     - 0.129
     - 1.50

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
     - 0.093
     - 0.000
   * - code generator
     - 271
     - 269
     - 99%
     - 0.003
     - 0.001
   * - lane 0
     - 806
     - 791
     - 98%
     - 1.402
     - 1.383
   * - lane 1
     - 806
     - 791
     - 98%
     - 1.400
     - 1.381
   * - lane 2
     - 806
     - 791
     - 98%
     - 1.400
     - 1.381
   * - lane 3
     - 806
     - 791
     - 98%
     - 1.407
     - 1.388
   * - lane 4
     - 806
     - 791
     - 98%
     - 1.431
     - 1.413
   * - lane 5
     - 806
     - 791
     - 98%
     - 1.423
     - 1.404
   * - lane 6
     - 806
     - 791
     - 98%
     - 1.405
     - 1.386
   * - lane 7
     - 806
     - 791
     - 98%
     - 1.398
     - 1.379
   * - repair buffers and other
     - 9
     - 0
     - 0%
     - 0.008
     - 0.000
   * - reset tree
     - 73
     - 0
     - 0%
     - 0.090
     - 0.000
   * - sample port
     - 257
     - 256
     - 100%
     - 0.007
     - 0.006
   * - sequencer
     - 1141
     - 0
     - 0%
     - 2.046
     - 0.000
   * - stream
     - 635
     - 576
     - 91%
     - 0.132
     - 0.058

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
     - 100.0%
     - 1.365
   * - u_render/g_lane[0].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.018
   * - u_render/g_lane[0].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[1].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.363
   * - u_render/g_lane[1].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.017
   * - u_render/g_lane[1].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[2].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.363
   * - u_render/g_lane[2].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.018
   * - u_render/g_lane[2].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[3].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.370
   * - u_render/g_lane[3].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.018
   * - u_render/g_lane[3].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[4].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.394
   * - u_render/g_lane[4].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.018
   * - u_render/g_lane[4].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[5].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.386
   * - u_render/g_lane[5].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.018
   * - u_render/g_lane[5].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[6].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.368
   * - u_render/g_lane[6].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.017
   * - u_render/g_lane[6].u_lane/u_shift_gate/u_cell
     - 48
     - 1.0%
     - 0.001
   * - u_render/g_lane[7].u_lane/u_gate/u_cell
     - 593
     - 100.0%
     - 1.361
   * - u_render/g_lane[7].u_lane/u_output_gate/u_cell
     - 150
     - 3.0%
     - 0.017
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
     - 0.019
   * - u_stream/g_beat[1].u_gate/u_cell
     - 128
     - 0.5%
     - 0.019
   * - u_stream/g_beat[2].u_gate/u_cell
     - 128
     - 0.5%
     - 0.019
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
     - rising_offset5_q
     - 568
     - gated
     - 0.242
     - 1.169
   * - lanes
     - falling_offset5_q
     - 568
     - gated
     - 0.242
     - 1.168
   * - lanes
     - gain7_q
     - 384
     - gated
     - 0.238
     - 1.152
   * - lanes
     - g_half.sum10_q
     - 464
     - gated
     - 0.175
     - 1.056
   * - lanes
     - g_half.value7_q
     - 320
     - gated
     - 0.242
     - 1.002
   * - lanes
     - g_half.product9_q
     - 336
     - gated
     - 0.239
     - 0.827
   * - lanes
     - g_half.upper8_q
     - 176
     - gated
     - 0.233
     - 0.432
   * - lanes
     - g_half.middle8_q
     - 176
     - gated
     - 0.205
     - 0.429
   * - lanes
     - g_half.high8_q
     - 176
     - gated
     - 0.233
     - 0.402
   * - lanes
     - delay4_q
     - 176
     - gated
     - 0.240
     - 0.395
   * - lanes
     - g_half.low8_q
     - 176
     - gated
     - 0.216
     - 0.383
   * - sequencer
     - lane_delay
     - 176
     - free
     - 0.240
     - 0.379
   * - lanes
     - delay3_q
     - 176
     - gated
     - 0.240
     - 0.369
   * - sequencer
     - lane_carrier
     - 152
     - free
     - 0.169
     - 0.273
   * - sequencer
     - lane_code
     - 176
     - free
     - 0.076
     - 0.253
   * - sequencer
     - lane_gain
     - 96
     - free
     - 0.238
     - 0.236
   * - lanes
     - offset4_q
     - 96
     - gated
     - 0.242
     - 0.231
   * - lanes
     - gain3_q
     - 96
     - gated
     - 0.238
     - 0.221
   * - lanes
     - offset3_q
     - 96
     - gated
     - 0.242
     - 0.210
   * - lanes
     - gain4_q
     - 96
     - gated
     - 0.238
     - 0.205
   * - lanes
     - gain6_q
     - 96
     - gated
     - 0.238
     - 0.201
   * - lanes
     - gain5_q
     - 96
     - gated
     - 0.238
     - 0.200
   * - lanes
     - falling6_q
     - 72
     - gated
     - 0.236
     - 0.157
   * - sequencer
     - state_q
     - 77
     - free
     - 0.145
     - 0.154
   * - lanes
     - rising6_q
     - 72
     - gated
     - 0.235
     - 0.153
   * - sequencer
     - state_write_data
     - 77
     - free
     - 0.147
     - 0.132
   * - lanes
     - enabled_q
     - 96
     - free
     - 0.000
     - 0.121
   * - lanes
     - g_half.round11_q
     - 464
     - gated
     - 0.002
     - 0.108
   * - sequencer
     - even_word_q
     - 64
     - free
     - 0.076
     - 0.096
   * - lanes
     - g_half.sign9_q
     - 32
     - gated
     - 0.244
     - 0.091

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
     - 0.092
   * - reset tree
     - rst_n
     - 73
     - 0.000
     - 0.090
   * - sequencer
     - odd_word_q
     - 64
     - 0.007
     - 0.079
   * - APB and crossings
     - hold_errors
     - 24
     - 0.000
     - 0.030
   * - sequencer
     - code_rate_q
     - 20
     - 0.002
     - 0.025
   * - sequencer
     - state_q
     - 16
     - 0.022
     - 0.021
   * - sequencer
     - state_write_data
     - 15
     - 0.023
     - 0.019
   * - stream
     - write_block
     - 12
     - 0.000
     - 0.015
   * - lane 7
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - lane 6
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - lane 4
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - lane 3
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - lane 5
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - lane 2
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - lane 0
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - stream
     - swap_group
     - 12
     - 0.000
     - 0.015
   * - lane 1
     - enabled_q
     - 12
     - 0.000
     - 0.015
   * - sequencer
     - lane_first
     - 8
     - 0.010
     - 0.010
   * - sequencer
     - lane_active
     - 8
     - 0.010
     - 0.010
   * - APB and crossings
     - cfg_lane_en
     - 8
     - 0.000
     - 0.010
   * - stream
     - index_count
     - 8
     - 0.000
     - 0.010
   * - APB and crossings
     - hold_sat
     - 8
     - 0.000
     - 0.010
   * - sequencer
     - lane_enable
     - 8
     - 0.000
     - 0.010
   * - stream
     - epoch_count
     - 8
     - 0.000
     - 0.010
   * - stream
     - framing_count
     - 8
     - 0.000
     - 0.010
   * - APB and crossings
     - sat_clear
     - 8
     - 0.000
     - 0.010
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
     - sat_clear_pending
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

Hold cells by path class
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - input_port
     - 233
     - 0.100
   * - internal
     - 638
     - 0.096
   * - macro_input
     - 957
     - 0.017
   * - all
     - 1828
     - 0.212
