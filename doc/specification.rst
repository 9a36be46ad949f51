Telluride-MTSE specification
============================

Telluride-MTSE is a gap-free multitaper spectrum estimator. It takes complex baseband samples at
1.536 MS/s, cuts them into 512-sample frames that overlap by half, multiplies each frame by four
Slepian tapers, transforms each product with one in-place radix-2 FFT engine, and combines the
four eigenspectra of every bin with adaptive weights. You get one 512-bin spectrum for every 256
input samples, that is every 15,360 cycles of clk, which runs at most at 92.16 MHz. At 76.8 MHz
(1.28 MS/s) every count in cycles is the same.

The block is one flat level, `mtse`, built in sky130_fd_sc_hd with nine SRAM macros. What is seen
at its ports and registers is specified in the interface description (Telluride-MTSE interface).
This document gives the design behind it: units, memories, schedule, arithmetic, clocks and
resets. The floorplan, power grid and clock tree are in the physical design description
(Telluride-MTSE physical design).

Units
-----

Every unit runs on `clk` except the cfg_clk half of the register port.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Capture
     - mtse_capture
     - Writes samples into the 768-sample circular buffer, keeps the 256-sample power sums,
       signals each completed frame with its noise variance, and arbitrates port 0 of the
       capture memories between its writes and the taper unit's reads.
   * - Sequencer
     - mtse_sequencer
     - Starts and stops runs, runs the four taper passes of a frame, assigns eigenspectrum
       buffers, latches the noise variance of each buffer, drops frames, counts drops.
   * - Taper multiply
     - mtse_taper
     - Reads one frame sample and one taper coefficient per cycle, multiplies, rounds and
       saturates, and hands the product to the FFT engine.
   * - FFT engine
     - mtse_fft, mtse_butterfly, mtse_twiddle
     - Writes the load in bit-reversed order, runs nine radix-2 decimation-in-time passes with
       block floating point in the two banks, and streams out two bins per cycle at unload.
   * - Eigenspectrum
     - mtse_power
     - Forms I² + Q² per bin, applies the block exponent, converts to the 16-bit power format
       and writes the eigenspectrum buffer being filled. The squarers' inputs are held at zero
       outside the unload, because the unload data are the butterfly operands.
   * - Weighting
     - mtse_weighting, mtse_lane
     - Reads the finished buffer, runs four adaptive iterations per bin in `LANES` lanes and
       converts each result to IEEE 754 single precision.
   * - Output
     - mtse_output
     - Holds results in a FIFO and drives the spectrum port.
   * - Register port
     - mtse_regs
     - Four-phase register port on cfg_clk, configuration and status registers, the taper
       window, and both halves of every crossing.
   * - Wrappers
     - mtse_sram512, mtse_sram256, mtse_clock_gate, mtse_sync, mtse_reset_sync
     - The only places that instantiate kit cells or macros.

The sizing parameter is `LANES`, a parameter of `mtse` with a range of 1 to 3.

Memories
--------

Every macro sits behind a wrapper that registers address, control and write data at the macro's
pins and registers every read-data bit at its pin. A read presented to a wrapper in cycle t
returns its data in cycle t+3. A write presented in cycle t is visible to a read presented in
cycle t+1. The macro drives `dout` to X shortly after each rising edge at its clock pin, so no
logic may rely on `dout` holding. One address is never read on one port and written on the other
in the same cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Port 0
     - Port 1
   * - u_capture_ram0
     - 32x512
     - buffer samples 0 to 511, word {Q, I}
     - capture writes, taper reads
     - unused
   * - u_capture_ram1
     - 32x256
     - buffer samples 512 to 767, word {Q, I}
     - capture writes, taper reads
     - unused
   * - u_taper_ram
     - 32x512
     - half-length tapers
     - register-port access while idle, taper reads while running
     - unused
   * - u_fft_bank0, u_fft_bank1
     - 32x256
     - FFT point a lies in bank parity(a) at word a[8:1], word {Q, I}
     - load and butterfly writes
     - butterfly and unload reads
   * - u_eigen_ram0 to u_eigen_ram3
     - 32x512
     - eigenspectrum buffers A (rams 0, 1) and B (rams 2, 3)
     - unload writes with a 16-bit mask, weighting reads
     - unused

The 32x512 macro is sky130_sram_2kbyte_1rw1r_32x512_8 and the 32x256 macro is
sky130_sram_1kbyte_1rw1r_32x256_8. In every word, I or the lower-numbered value occupies bits 15:0.

Port clocks
~~~~~~~~~~~

Every used port is clocked through its own latch-based clock gate (mtse_clock_gate) in the
wrapper, except port 0 of the two FFT banks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock pin
   * - port 0 of u_capture_ram0, u_capture_ram1, u_taper_ram and u_eigen_ram0 to u_eigen_ram3
     - gated
   * - port 1 of u_fft_bank0 and u_fft_bank1
     - gated
   * - port 0 of u_fft_bank0 and u_fft_bank1
     - clk, ungated
   * - port 1 of the other seven macros
     - tied low

The gate's enable is the port's registered select, the register that drives csb. The macro acts
only at a rising edge where csb, registered at the edge before, is low, so the gate passes exactly
those edges and the falling edge after each, at which the macro reads or writes. No other edge of
clk reaches the macro.

Port 0 of the FFT banks writes in most cycles of a pass, so a gate there would save only about
1 mW (plan estimate). It stays ungated because the testbench measures the butterfly's read to
write-back latency in rising edges of that clock pin. Gated, the pin would rise only for accesses,
so the testbench would count port-0 accesses instead of cycles, and a late write-back could pass
the 10-cycle limit.

The wrapper's own registers of a gated port 0 (select, write enable, address, write data, mask
and read data) are clocked through a second gate, the register gate, and the port gate takes its
clock from the register gate's output. The register gate opens at three edges for each access:
the request (p0_enable high), the access that follows, and the capture of the read data one edge
later. It is open through test mode, as the port gate is. At any other edge none of those
registers would change, because the select and write enable hold 1, the macro holds dout, and
the address, data and mask are not used while csb is high. The registers of both FFT banks and of
port 1 are clocked in every cycle.

Read data survive a gated edge. The macro sets dout to X at every rising edge at its clock pin and
drives the word read after the falling edge that follows. An edge that the gate holds back leaves
dout as it was. An edge that the gate passes reaches the macro after the wrapper's read-data
register has captured dout at the same edge of clk, because the macro's clock lags that register's
clock (see SRAM read timing). A read's data are therefore captured in the cycle after the read,
whether the next edge is passed or not.

Release 2.0 introduced the port and register gates. The function at the block's ports is
unchanged. Before release 2.0 every used port and every wrapper register was clocked in every
cycle.

Taper memory layout
~~~~~~~~~~~~~~~~~~~

The taper memory holds coefficients 0 to 255 of each of the four tapers, two per word. Word
{p, n} (p in bit 8, n = 0 to 255 in bits 7:0) holds taper 2p in bits 15:0 and taper 2p+1 in bits
31:16, both at index n. The register port sees the memory as word addresses 0x200 to 0x3FF, so
register address 0x200 + w is word w.

Eigenspectrum memory layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffer A consists of u_eigen_ram0 and u_eigen_ram1, buffer B of u_eigen_ram2 and u_eigen_ram3.
The power of bin b for taper k is kept in ram 2·buffer + (b mod 2), at word 2·(b div 2) + (k div 2),
in bits 15:0 for even k and bits 31:16 for odd k. Unload writes two bins per cycle (one even, one
odd), so each ram of the buffer takes exactly one masked write per cycle. A bin's four values lie
in two consecutive words of one ram.

Frames and schedule
-------------------

A run starts when the clk domain takes a new enable (see Clocks, resets and modes). The first
sample accepted in a run is run sample 0 and goes to buffer index 0. Run sample s goes to buffer
index s mod 768, in u_capture_ram0 for indices 0 to 511 and in u_capture_ram1 at word
index − 512 otherwise. Frame n consists of run samples 256n to 256n + 511, so its first sample
lies at buffer index 256·(n mod 3). Frame n becomes ready five cycles after run sample 256n + 511
is written, when its power sums are complete.

A frame's FFT section then runs four taper passes, k = 0 to 3. Each pass loads the frame through
the taper multiply, runs the FFT and unloads the 512 bins into the frame's eigenspectrum buffer.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles per taper (budget)
   * - Load: one sample per cycle, plus capture stalls and pipeline fill
     - 532
   * - FFT: 9 passes of 256 butterflies, each pass waiting for the last write-back
     - 2,394
   * - Unload: two bins per cycle
     - 264
   * - Total
     - 3,190

The butterfly's read to write-back latency is at most 10 cycles. The FFT section of a frame ends
within 13,800 cycles of the frame becoming ready, well before the next frame is ready. The
frame's samples stay in the buffer for 15,360 cycles after its last sample when the input runs
at one sample in 60 cycles, so the last load ends long before they are overwritten.

A capture write takes priority over a taper read of the same capture memory, and the taper read
waits one cycle. The taper read of sample n uses buffer index (256·(frame mod 3) + n) mod 768.

Eigenspectrum buffers and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffers are used in strict alternation by the frames that are not dropped, starting with A in
each run. A buffer is free when the weighting has passed the last of its bins to the output FIFO.
When a frame becomes ready and its buffer (the one not filled by the previous undropped frame) is
not free, the frame is dropped: its FFT section is skipped, the drop counter is incremented
(saturating at 65,535), and the next frame tries the same buffer again. The capture never stops.

The noise variance of a frame is latched into the register paired with its buffer when its FFT
section starts, because the weighting of a frame runs past the start of the next one.

The weighting takes the buffers in the order they were filled. It starts a buffer when its FFT
section has finished and the weighting has finished the previous buffer.

Number formats and arithmetic
-----------------------------

Everything below is exact: the reference model and the RTL agree bit for bit. Integer division
by a power of two written as ">>" is an arithmetic shift (floor). round(x) is floor(x + 0.5).

Samples and tapers
~~~~~~~~~~~~~~~~~~

Samples are 16-bit two's complement I and Q. A taper coefficient c is a 16-bit two's complement
fraction (value c / 32768). The tapers are stored as unit-energy Slepian tapers scaled by 8, so
their peak is about 0.7 and small inputs keep their low bits through the product (design review
R1). Tapers 0 and 2 are symmetric and tapers 1 and 3 antisymmetric, so frame index n and
511 − n share stored index h = n for n < 256 and h = 511 − n otherwise. For taper k the sign is
σ = −1 when k is odd and n ≥ 256, else +1.

Taper multiply, for each of I and Q of sample x at frame index n::

    p = σ · x · c[k][h]                 (exact, 33-bit signed)
    y = (p + 2^14) >> 15
    y = min(max(y, −32767), 32767)

The sign is applied to the full product and the result saturates symmetrically, because the
mirror of a stored −1.0 does not fit in 16 bits (design review R7). y is written to FFT point
bitrev9(n), the nine-bit reversal of n.

FFT with block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FFT data are 16-bit I and Q. Each FFT run has a block exponent e_b that starts at −3, which
removes the taper gain of 8 again, so the eigenspectra and the noise variance share one unit,
the sample LSB squared.

The twiddle table is C[j] = round(32767 · cos(2πj / 512)) for j = 0 to 128. For twiddle index
k = 0 to 255 the pair (c, s) approximating (cos, sin) of 2πk/512 is (C[k], C[128 − k]) for
k ≤ 128 and (−C[256 − k], C[k − 128]) for k > 128. The twiddle factor is W^k = c − j·s.

Pass q = 1 to 9 runs 256 butterflies, i = 0 to 255, in that order::

    half = 2^(q−1)
    j    = i mod half
    a    = (i div half) · 2^q + j
    b    = a + half
    k    = j · 2^(9−q)

Before each pass a shift d is chosen from the values that the pass will read (for pass 1 the
whole load, for later passes the whole output of the previous pass). If every I and Q value v
satisfies −8192 ≤ v ≤ 8191, d = 0. Otherwise, if every value satisfies −16384 ≤ v ≤ 16383, d = 1.
Otherwise d = 2. e_b increases by d. The butterfly, with A = point a and B = point b::

    tr = Br·c + Bi·s
    ti = Bi·c − Br·s
    A'r = (Ar·2^15 + tr + 2^(14+d)) >> (15+d)
    A'i = (Ai·2^15 + ti + 2^(14+d)) >> (15+d)
    B'r = (Ar·2^15 − tr + 2^(14+d)) >> (15+d)
    B'i = (Ai·2^15 − ti + 2^(14+d)) >> (15+d)

A' is written back to point a and B' to point b. The bounds on the inputs keep every result
within ±19,780, so no result overflows and none is saturated. After pass 9, point m holds bin m
of the transform of the loaded sequence in natural order. Multiplied by 2^e_b, it is bin m of the
transform of the samples times the unit-energy taper.

Power format
~~~~~~~~~~~~

An eigenspectrum value and the noise variance use a 16-bit unsigned float with a 6-bit exponent
E (bits 15:10) and a 10-bit fraction F (bits 9:0). E = 0 is zero. Otherwise the value is
(1024 + F) · 2^(E − 26), that is 1.F · 2^(E − 16). There are no subnormals, infinities or NaNs.
Conversion of a non-negative integer P scaled by 2^t truncates. P = 0 gives zero. Otherwise, with
m the position of P's most significant one, E = m + t + 16 and F is the ten bits below that one (padded with zeros). A
result with E > 63 saturates to E = 63, F = 1023, and one with E < 1 becomes zero.

The eigenspectrum value of bin m for taper k is the conversion of P = I² + Q² of FFT point m with
t = 2·e_b.

The noise variance of a frame is the conversion of T = S₀ + S₁ with t = −9, where S₀ and S₁ are
the sums of I² + Q² over the frame's two 256-sample halves. Each half sum is exact in 40 bits and T
in 41 bits.

Working float
~~~~~~~~~~~~~

The weighting computes in a working float of a 16-bit significand m and a signed exponent e,
with value m · 2^(e − 15). A non-zero value has 2^15 ≤ m < 2^16. Zero has m = 0 (e is then 0).
The exponent is held in 10 bits, from −512 to 511. Every operation truncates, and then flushes a
non-zero result whose exponent would lie below −512 to zero and saturates one whose exponent would
lie above 511 to m = 65535, e = 511. Unusual LEAK settings can reach these limits (μ = 0.25 for two
tapers and 0 for the others takes intermediate weights below 2^−512); the Slepian values keep every
exponent between about −140 and 255.

- Conversion from the power format: zero stays zero, else m = (1024 + F) · 32 and e = E − 16.
- Multiplication: zero if either operand is zero. Else p = m_a · m_b. If p ≥ 2^31, m = p >> 16 and
  e = e_a + e_b + 1, else m = p >> 15 and e = e_a + e_b.
- Addition of two non-negative values: if either is zero the result is the other. Else let x be
  the operand with the larger exponent (either one when they are equal) and y the other, and
  g = e_x − e_y. The sum is s = m_x + (m_y >> g) (with m_y >> g = 0 for g ≥ 16). If s ≥ 2^16,
  m = s >> 1 and e = e_x + 1, else m = s and e = e_x.
- Halving subtracts one from e of a non-zero value.
- Reciprocal: of zero it saturates to m = 65535, e = 255. If m = 2^15 the result is m = 2^15,
  e = −e. Otherwise m = floor(2^31 / m) and e = −e − 1.

The eigenvalue registers
~~~~~~~~~~~~~~~~~~~~~~~~

For unit-energy tapers of time-bandwidth product 4, 1 − λ_k is about 3e-10, 3e-8, 1e-6 and 3e-5.
A 16-bit fraction would round all four λ_k to one code and make every weight equal. The
registers LEAK0 to LEAK3 therefore hold μ_k = 1 − λ_k as IEEE 754 single-precision values, and
λ_k is derived from them when the clk domain takes the configuration.

With the register's biased exponent X and fraction bits f[22:0] (the sign is ignored):

- X = 0 gives μ = 0 and λ = 1 (m = 2^15, e = 0).
- X ≥ 127 (μ ≥ 1, infinity or NaN) gives μ = 1 (m = 2^15, e = 0) and λ = 0.
- Otherwise μ has m = 2^15 + f[22:8] and e = X − 127, and λ is derived as follows. Let
  u = (m · 2^17) >> (−e), which is μ · 2^32 truncated (u = 0 for −e ≥ 33), and
  v = 2^32 − u. λ is v · 2^−32 in working float, truncated: with z the position of v's most
  significant one, m_λ = (v << 15) >> z and e_λ = z − 32.

Adaptive weighting
~~~~~~~~~~~~~~~~~~

For each bin, with S_0 to S_3 its four eigenspectrum values and σ² the noise variance of its
frame, all converted to the working float::

    S = half(S_0 + S_1)
    repeat 4 times:
        W = 0, N = 0
        for k = 0 to 3:
            D   = λ_k·S + μ_k·σ²
            r   = recip(D)
            u   = S·r
            w   = λ_k·(u·u)
            W   = W + w
            N   = N + w·S_k
        S = 0 if W = 0, else N·recip(W)
    output S

Each operation is one working-float operation of the list above, evaluated in the order written
(the product λ_k·(u·u) squares u first). w is d_k² of the usual adaptive multitaper recursion,
d_k = √λ_k·S / (λ_k·S + (1 − λ_k)·σ²). Where the first estimate or W is zero the result is zero
and stays zero, so the bin's output is +0 (design review R2). The reciprocal saturates for a
zero input, which only happens where S is zero, so the product u is zero.

Output format
~~~~~~~~~~~~~

The result goes out as an IEEE 754 single. Zero is 0x00000000. Otherwise the biased exponent is
X = e + 127 and the fraction is m[14:0] followed by eight zeros. X ≤ 0 gives +0 and X ≥ 255 gives
0x7F7FFFFF.

Weighting lanes
---------------

Each lane has one reciprocal unit and issues five operations on it per bin and iteration: four
for the weights and one for the normalization. A lane works in frames of five cycles and gives
each frame to one bin. The recursion of a bin feeds on itself, so every lane interleaves seven
bin positions, and bins are spread over the lanes: lane j of group g takes the bins
7·LANES·g + LANES·p + j for positions p = 0 to 6. A group runs its seven positions four times,
once per iteration, in 140 cycles, so a bin takes 20 issue slots.

The estimate of a bin returns exactly 35 cycles (seven frames) after its issue, in the cycle in
which its position is issued again. The operators take the cycles below, and the weight and term
sums wait in hold registers for the reciprocal's free slot.

.. list-table::
   :header-rows: 1

   * - Operator
     - Cycles
   * - Multiplication, square
     - 2
   * - Addition
     - 2
   * - Reciprocal
     - 7
   * - LEAK decode
     - 3

In each frame a lane issues the weights of tapers 0 and 1 in its first two cycles and those of
tapers 2 and 3 in the last two. The free third cycle leaves a slot in the adder for the start
estimate of a new bin and one in the reciprocal for a weight sum. A lane reads three
words per frame: the lower and upper words of the bin it issued two frames before and the lower
word of the bin it issues three frames later. The two bins lie five frames apart, so with three
lanes no two reads of one cycle meet on one memory.

A buffer takes ⌈512 / (7·LANES)⌉ groups plus the pipeline depth. The results leave in bin order.

.. list-table::
   :header-rows: 1

   * - LANES
     - Groups
     - Cycles per buffer
   * - 1
     - 74
     - 10,393
   * - 2
     - 37
     - 5,229
   * - 3
     - 25
     - 3,544

With spec_ready high, the last value of a spectrum leaves 17,945 cycles after the frame's last
sample at two lanes (23,109 at one lane and 16,260 at three), within the 30,720-cycle limit.

When spec_ready is low the output FIFO fills and the whole weighting pipeline holds until there
is room again. The FIFO has four entries and raises hold at three, because the result register
of the weighting can still deliver one result in the cycle in which hold rises.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk
     - clk
     - func
     - 10.85 ns (92.16 MHz)
     - 0.4 ns
     - 0.05 ns
   * - cfg_clk
     - cfg_clk
     - func
     - 20 ns (50 MHz), asynchronous to clk
     - 0.6 ns
     - 0.05 ns
   * - scan_clk
     - clk
     - shift
     - 40 ns
     - 0.4 ns
     - 0.05 ns
   * - scan_cfg_clk
     - cfg_clk
     - shift
     - 40 ns, same tester clock as scan_clk
     - 0.6 ns
     - 0.05 ns

In `func`, test_mode and scan_en are 0. In `shift`, both are 1. rst_n serves the clk domain and
cfg_rst_n the cfg_clk domain. Both are active low, asserted asynchronously and released through a
two-stage reset synchronizer in their own domain, so a reset ends at the second rising edge of
its own clock after the port rises. In test_mode each synchronized reset is replaced by its port.

Crossings use four-phase level handshakes through two-stage synchronizers. No synchronizer is
cleared by the other domain's reset, and the registers that hold crossing data have no reset, so a
reset of one domain reaches the other only as the handshake levels that it clears, and a request
already inside a synchronizer completes with its own data when the sender is reset. A register
that one domain's reset clears reaches the other domain only through a synchronizer, with one
exception. The cfg_clk domain passes rst_n through a reset synchronizer of its own, which is low
from the moment rst_n falls until the second cfg_clk edge after it rises. It drives only the
enable of the clock gate of the registers that answer a taper-window access (the access state,
the taper request, cfg_ack and cfg_rdata), so no taper-window access is acknowledged while the clk
domain is in reset. A reset close to the acknowledging edge reaches only that gate's latch, which
lets all of those registers take the acknowledge or none. STATUS bit 4 and the clearing of DROPS
follow the clk domain's reset through a two-stage synchronizer. The crossings are:

- Run request. CTRL.enable is always written. The cfg_clk domain passes it on as a run request
  level, which it changes only when the clk domain's run acknowledge (the `active` level) has
  followed the previous change. The clk domain starts a run when it sees the request high and the
  engine idle, and ends it when it sees the request low and every started spectrum has left.
  A new run copies the configuration registers and starts a new first frame.
- Configuration. LEAK0 to LEAK3 are held in the cfg_clk domain and copied by the clk domain when a
  run starts. They cannot change while a run is requested or active.
- Taper access. A register-port access to 0x200 to 0x3FF is passed to the clk domain with its
  address, direction and data held, performed on port 0 of u_taper_ram, and acknowledged with the
  read data held.
- Status. The clk domain's drop counter is passed back as held data behind a handshake that
  repeats continuously. While the cfg_clk domain sees the clk domain in reset, it clears DROPS
  and takes no snapshot. A cfg_clk reset restarts the handshake and keeps DROPS.

The rule that configuration and the taper memory change only while the engine is idle keeps one
spectrum from mixing two configurations (design review R4).

Test
----

Full scan is added after synthesis in eight chains stitched by location and balanced within 1%.
Within a chain the flops of each clock domain are grouped, and a lock-up latch clocked by the
launching domain stands at every change of domain, so the chain does not depend on the two clock
pins switching together. No chain ends on a synchronizer's first stage. Each unit's clock gate has
its test enable on scan_en, and each SRAM port gate has its test enable on test_mode (see below).

With test_mode at 1, no port of any of the nine SRAMs is selected. Each memory wrapper drives the
macro's csb0, and csb1 where port 1 is used (u_fft_bank0 and u_fft_bank1), as the OR of its select
register and test_mode, so both pins stay high whatever the scan chains hold, in shift and in
capture. No macro is then read or written during a scan test, and every memory, the taper memory
included, keeps its contents through it. With test_mode at 0 the selects follow their registers,
cycle for cycle as in release 1.0. The unused csb1 of the other seven macros is tied high as
before.

Release 1.1 introduced this deselection, as a metal-only change of the release 1.0 layout. In
release 1.0 the selects follow their registers in test mode too, so a scan test there selects the
macros with whatever the chains hold and can change any memory.

The SRAM port gates are open through the whole of test mode, in shift and in capture, so the
tester clock reaches every used macro clock pin at every edge while the selects are held high, and
the macros still neither read nor write. With the test enable on scan_en alone, the gates of idle
memories would close in every capture cycle, where scan_en is 0, and the macro clocks would then
depend on what the chains hold.

SRAM read timing
----------------

A read's data are captured by the wrapper's read-data register at the rising edge after the
macro's falling-edge read, and where the port gate passes that edge, the macro destroys dout
shortly after it. The capture register's clock must therefore arrive no later than the macro's
clock, with an on-chip-variation margin of 5% of the macro's clock arrival, at every corner. The
port gate stands in the macro's clock path and adds to that lag. The clock tree is built so, and
the project's clock script checks it on the layout, because the hold check of the macro's Liberty,
which launches dout from the falling edge, does not see this loss.
