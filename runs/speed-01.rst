Speed grade baseline: release 2.0's RTL at 10.85 ns
===================================================

Release 2.0's RTL was synthesized and placed with clk at 10.85 ns (commit e0e04e2), with scan
flops, the clock gates, the derates and the 0.4 ns setup uncertainty in, and timed at ss_100C_1v60
before any timing repair (`make synth place speed-report`). Clocks are ideal at this stage. The
same release's routed layout was also timed at 10.85 ns by the sign-off's own slack check, on its
parasitics (`signoff run signoff/mtse.toml --only slack,electrical,clocks,power -D layout=eco`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 13.02 ns
     - Release 2.0's RTL at 10.85 ns
   * - Placed worst slack before repair
     - −0.473 ns
     - −1.856 ns
   * - Placed total negative slack
     - −1.56 ns
     - −108.479 ns, 170 endpoints
   * - Routed setup slack, sign-off, ss_100C_1v60
     - +0.792 ns
     - −1.378 ns, 492 of 15,053 endpoints, −207.9 ns in all
   * - Power of the workload, sign-off (estimate: typical-only SRAM views)
     - 64.088 mW
     - 69.151 mW
   * - Standard-cell area at scan-flop area after synthesis
     - 413,490 µm² (46.16%)
     - 420,393 µm² (46.93%)

Synthesis at the shorter clock grew the cells by 6,903 µm² without a register added, most of it in
u_weighting (+2,061 µm²), u_fft (+2,012 µm²) and u_power (+1,082 µm²) (`scripts/unit_area.py`
on the two netlists). Hold, the clock figures and the slew limits do not depend on the period and
held on the routed layout.

Failing classes
---------------

A class is the pair of start and end units. Cells are those on the worst path, and added cells
are the buffers that placement put in for slew and load.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Ends
     - Cells (added)
     - Start → end
     - Path
   * - −1.856
     - 17
     - 33 (8)
     - lane 1 `weight_first_a_q` → `u_weight_sum.aligned_mantissa`
     - weight sum's operand select, exponent compare and alignment shift
   * - −1.784
     - 20
     - 31 (8)
     - u_capture `i_low_low`, `port_sample` → `power`, `i_high_low`, `q_high_low`
     - capture's power sum of the squared sample
   * - −1.749
     - 16
     - 25 (10)
     - u_power.u_odd `imag_square_high` → `power`
     - squarer's sum of partial squares
   * - −1.038
     - 24
     - 26 (6)
     - u_weighting `setup_count` → `u_leak_decode.complement_q`
     - LEAK decode during the weighting's setup
   * - −0.935, −0.669
     - 18, 17
     - 37 (4), 32 (4)
     - lanes 0 and 1 `u_reciprocal.divisor_q` → `quotient_q`, `remainder_q`
     - reciprocal's division steps
   * - −0.724
     - 14
     - 30 (5)
     - u_fft `unload_valid` → u_power.u_odd `imag_square_high`, `imag_square_low`
     - squarer inputs held at zero outside the unload
   * - −0.463 to −0.032
     - 13
     - 18 to 25
     - lane multipliers (`u_weight`, `u_ratio`, `u_scale`, `u_term`), `sigma_q` → `u_noise`,
       `u_denominator` → `u_reciprocal`, the weight sum's second stage
     - working-float products and sums

The butterfly has no failing path: the engine's worst endpoint met the clock at placement, so the
butterfly keeps its 8 cycles unless a later placement shows it.

Named paths
-----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst slack
     - Note
   * - Clock gate enables
     - +4.643 ns, `u_weighting.flow_state` → register gate of u_eigen_ram1
     - ideal clocks, so the tap's lead over the launching register is not yet counted
   * - SRAM read data, launched at the falling edge
     - +4.117 ns, u_capture_ram0 `dout0` → `p0_rdata`
     - no logic on the path
   * - Input ports
     - −0.789 ns, `spec_ready` → `u_output.spec_value`, 31 endpoints
     - synthesis folded spec_ready into the FIFO's read select, 11 cells deep
   * - Output ports
     - +1.821 ns, `u_output.spec_value` → `spec_value`
     - three cells, the port buffers among them

The list drives the RTL work of the grade, hardest class first: the weighting lanes, the capture's
power sum and the squarers, then the spectrum port and the LEAK decode.

Excerpt of the class report (build/layout/reports/speed_classes.txt)::

    stage place, func, ss, worst slack -1.856 ns, total negative slack -108.479 ns
    failing endpoints: 170
    
      slack  ends cells added arrival  start unit -> end unit: start registers -> end registers
     -1.856    17    33     8  11.769  u_weighting.g_lane[1].u_lane -> u_weighting.g_lane[1].u_lane.u_weight_sum: weight_first_a_q -> aligned_mantissa, larger_mantissa
     -1.784    20    31     8  11.282  u_capture -> u_capture: i_low_low, port_sample -> i_high_low, power, q_high_low, q_low_low
     -1.749    16    25    10  11.683  u_power.u_odd -> u_power.u_odd: imag_square_high -> power
     -1.038    24    26     6  11.002  u_weighting -> u_weighting.u_leak_decode: setup_count -> complement_q
     -0.935    18    37     4  10.883  u_weighting.g_lane[0].u_lane.u_reciprocal -> u_weighting.g_lane[0].u_lane.u_reciprocal: divisor_q -> quotient_q, reciprocal_mantissa, remainder_q
     -0.789    31    11     3  10.932  (top) -> u_output: spec_ready -> spec_value
     -0.724    14    30     5  10.688  u_fft -> u_power.u_odd: unload_valid -> imag_square_high, imag_square_low
     -0.669    17    32     4  10.598  u_weighting.g_lane[1].u_lane.u_reciprocal -> u_weighting.g_lane[1].u_lane.u_reciprocal: divisor_q -> quotient_q, remainder_q
     -0.463     1    20     9  10.367  u_weighting.g_lane[0].u_lane.u_weight -> u_weighting.g_lane[0].u_lane.u_weight: carry_row -> product_mantissa
     -0.390     1    18     2  10.370  u_weighting.g_lane[1].u_lane -> u_weighting.g_lane[1].u_lane.u_ratio: ratio_sum_q -> carry_in
