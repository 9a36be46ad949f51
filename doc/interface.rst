Telluride-MTSE interface
========================

This is what you see at the ports and registers of `mtse`. The arithmetic that produces the
spectrum values is given in the specification (Telluride-MTSE specification, Number formats and
arithmetic), and a value is correct only if it equals the reference model's bit for bit.

Ports
-----

Every pin is on the north edge, in the order of this table from west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - smp_valid
     - in
     - clk
     - sample present
   * - smp_i[15:0], smp_q[15:0]
     - in
     - clk
     - sample, two's complement
   * - clk
     - in
     -
     - main clock, at most 92.16 MHz; at 76.8 MHz (1.28 MS/s) every count in cycles is the same
   * - rst_n
     - in
     - async
     - clk-domain reset, active low
   * - spec_valid
     - out
     - clk
     - spectrum value present
   * - spec_ready
     - in
     - clk
     - consumer accepts
   * - spec_bin[8:0]
     - out
     - clk
     - bin index
   * - spec_value[31:0]
     - out
     - clk
     - power, IEEE 754 single
   * - cfg_clk
     - in
     -
     - register-port clock, 50 MHz, asynchronous to clk
   * - cfg_rst_n
     - in
     - async
     - cfg_clk-domain reset, active low
   * - cfg_req, cfg_write
     - in
     - cfg_clk
     - request and direction (1 = write)
   * - cfg_addr[9:0]
     - in
     - cfg_clk
     - word address
   * - cfg_wdata[31:0]
     - in
     - cfg_clk
     - write data
   * - cfg_rdata[31:0]
     - out
     - cfg_clk
     - read data
   * - cfg_ack
     - out
     - cfg_clk
     - acknowledge
   * - test_mode, scan_en
     - in
     - static / scan_clk
     - 0 in functional mode, 1 in scan shift; test_mode stays 1 through capture too, and while it
       is 1 no SRAM port is selected, so every memory keeps its contents through a scan test (see
       Memory pins)
   * - scan_in[7:0], scan_out[7:0]
     - in / out
     - scan_clk
     - scan chains

Sample port
-----------

A sample is transferred at a rising edge of clk at which smp_valid is high. There is no ready
signal. The block is specified for at most one sample in 60 cycles, which gives one spectrum
every 15,360 cycles without gaps. Samples are taken only while a run is active (see Runs), and
are ignored while the clk domain is in reset.

Spectrum port
-------------

A value is transferred at a rising edge of clk at which spec_valid and spec_ready are both high.
While spec_valid is high and spec_ready low, spec_valid, spec_bin and spec_value hold. Each
spectrum is sent as bins 0 to 511 in order, and spectra leave in the order of their frames.
spec_valid is low while the clk domain is in reset.

With spec_ready high, a spectrum leaves within 30,720 cycles of its frame's last sample. If
spec_ready is held low, the output FIFO and then the weighting stop, and frames whose
eigenspectrum buffer is still in use are dropped (see Drops).

Register port
-------------

The register port is a four-phase handshake on cfg_clk. The master raises cfg_req with cfg_addr,
cfg_write and cfg_wdata stable. The block raises cfg_ack, with cfg_rdata valid for a read, and
holds it. The master then drops cfg_req, and the block drops cfg_ack within 2 cfg_clk cycles.
The master must keep address, direction and data stable while cfg_req is high, and may raise cfg_req again only after
cfg_ack has fallen. cfg_rdata is 0 for a write and holds its value until the next acknowledge.

An access to a configuration or status register is acknowledged within 4 cfg_clk cycles. An
access to the taper window crosses to the clk domain and is acknowledged within 16 cfg_clk
cycles. Cycles are counted from the first cfg_clk edge that samples cfg_req high to the first
edge that samples cfg_ack high. While the clk domain is in reset and busy is 0, a taper-window
access is held without an acknowledge, and it is acknowledged within 16 cfg_clk cycles after the
clk-domain reset ends. With busy at 1 it is rejected at once.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - read/write, always accepted
     - 0
     - bit 0 enable; other bits read 0
   * - 0x001
     - STATUS
     - read, write 1 to clear bits 2 and 3
     - 0
     - bit 0 busy, bit 1 running, bit 2 dropped (sticky), bit 3 rejected (sticky), bit 4 clk
       domain in reset; other bits read 0
   * - 0x002
     - ID
     - read
     - 0x4D545345
     - identification ("MTSE")
   * - 0x003
     - DROPS
     - read
     - 0
     - frames dropped since the clk domain's reset, saturating at 65,535
   * - 0x004 to 0x007
     - LEAK0 to LEAK3
     - read at any time, write while idle
     - 0
     - μ_k = 1 − λ_k of taper k, IEEE 754 single
   * - 0x200 to 0x3FF
     - taper window
     - read/write while idle
     - none (memory)
     - taper memory word (address − 0x200)

Other addresses read 0 and ignore writes. Every access is acknowledged.

busy is 1 while CTRL.enable is 1, or a run is requested or active in either domain, and the
engine is idle when busy is 0. After CTRL.enable = 0, busy falls within 4 cfg_clk cycles after the
last value of the run leaves, or, if no spectrum is owed, within 8 cfg_clk cycles after the later
of the write's acknowledge and the end of the clk-domain reset. running is 1 while the clk domain
has a run active, as seen through its synchronizer. The clk-domain reset reaches bit 4 through a synchronizer too, so bit 4 reads 1
within 3 cfg_clk cycles after rst_n falls, and 0 again within 3 cfg_clk cycles after the clk-domain
reset ends. dropped
is set when DROPS increases. rejected is set when a write to LEAK0 to LEAK3 or to the taper
window, or a read of the taper window, arrives while the engine is not idle. Such an access is acknowledged and has no effect; a rejected read returns 0.

The taper memory layout and the LEAK format are given in the specification (Taper memory
layout; The eigenvalue registers).

Runs
~~~~

Writing CTRL.enable = 1 requests a run. The clk domain starts the run when the engine is idle:
it copies LEAK0 to LEAK3, derives λ_k, and accepts samples from that edge on as run sample 0, 1,
and so on. Writing CTRL.enable = 0 ends the run: no further sample is accepted, the spectra
whose FFT section has started finish and leave, and the engine becomes idle. Setting
CTRL.enable again before the engine is idle is accepted; the new run starts once the earlier
spectra have left and the engine is idle, and it always begins a new first frame. A partial
frame at the end of a run is discarded. A write of CTRL.enable takes effect in the clk domain
within one cfg_clk cycle and four clk cycles after cfg_ack rises. A frame whose last sample falls
in that window may or may not be processed. While the clk domain is in reset, a write of 0 after
a 1 takes effect only after the reset ends, but one whose cfg_ack rises at the first or second
cfg_clk edge after rst_n falls may take effect at once (rst_n asserted during a run, in Where two
requests meet).

Drops
~~~~~

A frame is dropped when it becomes ready and its eigenspectrum buffer is still held by an
earlier spectrum whose last bin the weighting has not yet passed to the output FIFO (the
specification's Eigenspectrum buffers and drops).
The dropped frame produces no spectrum, DROPS is incremented and STATUS.dropped is set. The
spectra that do leave are exact.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to LEAK or the taper window while a run is active or finishing
     - Acknowledged, dropped, STATUS.rejected set. The running spectra are unchanged.
   * - Read of the taper window while a run is active or finishing
     - Acknowledged with 0, STATUS.rejected set.
   * - CTRL.enable cleared and set again while spectra are still in the engine
     - Both writes take effect. The started spectra finish, then a new run starts with a new
       first frame.
   * - STATUS read while a sticky flag is set
     - The flag reads 1. Reading does not clear it.
   * - STATUS write of 1 to a flag in the cycle its event sets it
     - The flag stays set.
   * - Taper window write after CTRL.enable = 0 and before busy falls
     - Rejected (the engine is not idle).
   * - Capture write and taper read of the same capture memory in one cycle
     - Internal; the read waits. No effect at the ports.
   * - Register request while cfg_rst_n is low
     - Not acknowledged. cfg_ack is low during the reset. A request still high when the reset
       ends is taken at edge 3.
   * - cfg_rst_n asserted while a taper access is inside the crossing
     - The clk domain completes the access with its own address and data, and the
       acknowledge is discarded. The master must start again after the reset.
   * - rst_n asserted while a taper access waits for the clk domain
     - No acknowledge until the clk-domain reset ends, then the access is performed and
       acknowledged. A taper write may be performed twice, with the same data.
   * - rst_n asserted during a run
     - Every spectrum in progress is lost and spec_valid falls. CTRL, LEAK and the sticky flags
       keep their values. If CTRL.enable is 1 when the reset ends, and was written at least one cfg_clk
       cycle and four clk cycles before it ends, a new run starts at the edge where the reset
       ends, so the sample in the first cycle after the reset ends is run sample 0. If
       CTRL.enable was 1 at any time during the reset and is 0 when it ends, a run starts at
       that edge and stops within 4 cfg_clk cycles and 4 clk cycles, with no spectrum. A write
       of 0 whose cfg_ack rises at the first or second cfg_clk edge after rst_n falls may
       instead take effect at once, and then no run starts.
   * - cfg_rst_n asserted during a run
     - CTRL, LEAK and the sticky flags return to 0, so the run ends as on a write of 0: the
       started spectra finish and leave. The taper memory keeps its contents.

Resets
------

Each reset is active low and asserted asynchronously. It ends at the second rising edge of its
own clock after the port rises. Counting the first rising edge after the port rises as edge 1,
an input sampled at edge 2 or earlier is ignored, and the first edge at which a transfer can be
accepted is edge 3.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - rst_n
     - capture, engine, weighting, output FIFO, drop counter, DROPS (within 3 cfg_clk cycles),
       the clk domain's handshake registers
     - memories, CTRL, LEAK registers, STATUS flags, a requested run, a waiting taper access
     - 2 rising edges of clk while low (longer than 21.7 ns at 92.16 MHz)
   * - cfg_rst_n
     - CTRL, STATUS flags, LEAK registers, cfg_rdata (to 0), the cfg_clk domain's handshake
       registers
     - memories, DROPS, clk-domain state (a run ends normally)
     - 2 rising edges of cfg_clk while low (longer than 40 ns)

cfg_rst_n alone neither changes DROPS nor sets STATUS.dropped. The minimum length lets each
reset synchronizer and clock gate take its reset value at a clock edge before the reset ends.
Both resets may be asserted together, in any order and from any state.
No port accepts a transfer while the logic behind it is in reset.

Memory pins
-----------

What the nine SRAM macros see at their pins is specified here too, because the testbench's memory
models check it. The macros and the use of their ports are listed in the specification
(Telluride-MTSE specification, Memories). Every used port except port 0 of u_fft_bank0 and
u_fft_bank1 has a gated clock pin: port 0 of u_capture_ram0, u_capture_ram1, u_taper_ram and
u_eigen_ram0 to u_eigen_ram3, and port 1 of the two FFT banks. The table holds with test_mode at 0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Seen at the pin
   * - clk0, clk1 of a gated port
     - Rises at exactly those edges of clk at which the port's csb is low, and falls at the next
       falling edge of clk. Low at every other edge.
   * - clk0 of an FFT bank
     - Follows clk in every cycle.
   * - csb0, csb1
     - Low at an edge where the port reads or writes, high otherwise.
   * - web0
     - Low only at an edge where csb0 is low and the port writes.
   * - addr0, addr1, din0, wmask0
     - Follow the wrapper's registers. At a gated port 0 they load only at a request and the two
       edges after it, at port 1 and at the FFT banks' port 0 in every cycle. They are read only
       at an edge where the port's csb is low.
   * - dout0, dout1
     - X after every rising edge at the port's clock pin, the word read after the falling edge
       that follows a read, and unchanged while the clock pin stays low.
   * - clk1, csb1, addr1 of the seven unused ports
     - Tied: clk1 low, csb1 high, addr1 constant.

The address, data and mask registers behind these pins have no reset, so the pins are unknown
until the first clock edge after the design's inputs are known. The macro ignores them while csb
is high.

A gated port thus sees no clock edge between its accesses, and the word that it read stays on
dout until its next access. The wrapper registers dout at the rising edge of clk after
the read, which reaches the register before it reaches the macro's clock pin, so the word is taken
whether the clock pin rises at that edge or not.

With test_mode at 1, in shift and in capture, every used clock pin (clk0 of all nine macros, clk1
of the two FFT banks) follows the tester clock at every edge, and every used csb0 and csb1 is high
at each of those edges. web0, the address, data and mask pins carry whatever the scan chains hold.
No word of any memory changes through a scan test.

Release 2.0 introduced the gated clock pins. Before it every used clock pin followed clk. The
deselection in test mode dates from release 1.1.
