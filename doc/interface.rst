dace-dcf interface
==================

This is what you see at the ports and registers of ``dace_dcf`` with
``LANES`` = 3. Lane i of a lane bus occupies bits ``[i*W +: W]``, where W is the
field width. The function behind the ports is given in the dace-dcf
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     - west
     - 
     - core clock, 8.70 ns
   * - core_rst_n
     - in
     - 1
     - west
     - 
     - core reset, active low
   * - in_valid
     - in
     - 3
     - west
     - core_clk
     - sample valid, one bit per lane
   * - in_normal
     - in
     - 36
     - west
     - core_clk
     - 12-bit normal sample per lane
   * - in_oblique
     - in
     - 36
     - west
     - core_clk
     - 12-bit oblique sample per lane
   * - in_bin
     - in
     - 30
     - west
     - core_clk
     - 10-bit bin index per lane
   * - in_flags
     - in
     - 12
     - west
     - core_clk
     - 4 flags per lane
   * - out_valid
     - out
     - 3
     - east
     - core_clk
     - result valid, exactly 16 cycles after the sample
   * - out_class
     - out
     - 6
     - east
     - core_clk
     - 2-bit class per lane
   * - out_score
     - out
     - 36
     - east
     - core_clk
     - 12-bit score per lane
   * - out_ratio
     - out
     - 24
     - east
     - core_clk
     - 8-bit ratio per lane
   * - out_bin
     - out
     - 30
     - east
     - core_clk
     - 10-bit bin index per lane
   * - apb_clk
     - in
     - 1
     - north
     - 
     - APB clock, 20 ns, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - north
     - 
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - north
     - apb_clk
     - APB controls
   * - apb_paddr
     - in
     - 12
     - north
     - apb_clk
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - north
     - apb_clk
     - write data
   * - apb_prdata
     - out
     - 32
     - north
     - apb_clk
     - read data, valid with apb_pready; 0 otherwise
   * - apb_pready
     - out
     - 1
     - north
     - apb_clk
     - access complete
   * - apb_pslverr
     - out
     - 1
     - north
     - apb_clk
     - error response, valid with apb_pready; 0 otherwise
   * - test_mode
     - in
     - 1
     - south
     - 
     - 1 in scan test; 0 in function
   * - test_scan_en
     - in
     - 1
     - south
     - 
     - scan shift enable and clock-gate test enable
   * - test_scan_in
     - in
     - 8
     - south
     - 
     - scan chain inputs
   * - test_scan_out
     - out
     - 8
     - south
     - 
     - scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

Sample stream
-------------

A sample is taken on every rising edge of ``core_clk`` at which ``in_valid[i]``
is high. There is no back-pressure. Each sample gives exactly one result,
registered 16 edges later, so ``out_valid[i]`` repeats ``in_valid[i]`` delayed
by 16 cycles. The result outputs of a lane are 0 in every cycle in which its
``out_valid`` bit is low.

Samples taken while the core is in reset, or whose result would leave during
the core reset, give no result.

The stream must keep every visit (run of samples with one bin) at least 24
samples long. When it doesn't, the lane sets its dwell-error bit and reports
not tested until it can fetch again, as the specification describes.

APB access
----------

The port is APB3 with wait states. Every access to a register crosses into the
core domain and back, so ``apb_pready`` rises after 4 to 8 wait states
(access-phase cycles with ``apb_pready`` low) at the rated clocks. At other
clock ratios the count follows the crossing, for example 7 to 16 in test mode
with one 40 ns clock on both ports.

The first access after an APB reset can be set up in the first apb_clk cycle
after ``apb_rst_n`` rises. It has up to 15 wait states, because the APB side
leaves reset two apb_clk edges after the pin and then waits until the core's
acknowledge has been low for eight cycles, so that the acknowledge of an
access that the reset cut short is not taken for the new one.

An access that meets a core reset ends within 12 wait states. An access that
starts while the core-in-reset flag is set ends with PSLVERR and has no
effect, or waits until the flag clears and then completes normally. An access
set up after ``core_rst_n`` has risen completes normally.

The access ends with ``apb_pslverr`` high, and has no effect, in these cases:

- the address is not in the register map, or a read-only register is written;
- the core is in reset, or enters reset before the access completes (a
  THR_DATA write that a core reset meets may still have stored its threshold);
- the access is not allowed in the current state, as each register says.

Reads return 0 in the bits that the map does not define, and writes ignore
them.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - LANE_ENABLE
     - RW
     - 0
     - 2:0 lane enables
   * - 0x004
     - LANE_STATUS
     - RO
     - 0x70
     - 2:0 lane fetching; 6:4 lane idle (disabled and drained)
   * - 0x008
     - DWELL_ERROR
     - RW1C
     - 0
     - 2:0 sticky dwell error per lane; write 1 to clear
   * - 0x00C
     - TEST_CONTROL
     - WO
     - 0
     - 0 start BIST; 1 start the clear; reads 0
   * - 0x010
     - TEST_STATUS
     - RO
     - 0
     - 0 busy; 1 BIST done; 2 clear done; 3 any BIST fail
   * - 0x014
     - BIST_FAIL
     - RO
     - 0
     - 14:0 fail bit per macro, bit 5i+j for lane i and macro j
   * - 0x01C
     - ID
     - RO
     - 0x0DCF0003
     - 31:8 0x0DCF00; 7:0 LANES
   * - 0x020 + 0x10 i
     - LANE_CONFIG(i)
     - RW
     - 0x00801004
     - 3:0 shift k; 15:8 min_count; 23:16 boundary
   * - 0x024 + 0x10 i
     - INIT_VAR(i)
     - RW
     - 0x0100
     - 15:0 initial variance, unsigned 12.4 counts squared
   * - 0x100
     - THR_INDEX
     - RW
     - 0
     - 9:0 bin; 17:16 lane
   * - 0x104
     - THR_DATA
     - RW
     - 
     - 15:0 threshold of the selected bin, unsigned 12.4
   * - 0x110
     - STATE_INDEX
     - RW
     - 0
     - 9:0 bin; 17:16 lane; a write reads that bin's state word
   * - 0x114 + 4 j
     - STATE_DATA(j)
     - RO
     - 0
     - bits 32j+31 to 32j of the state word last read, j = 0 to 3

In the macro numbering of BIST_FAIL, j is 0 for ``u_even_lo``, 1 for
``u_even_hi``, 2 for ``u_odd_lo``, 3 for ``u_odd_hi`` and 4 for ``u_thr``.

LANE_ENABLE
   A lane that is enabled starts to fetch at its next visit under the rules of
   the specification. A lane that is disabled stops testing at once and writes
   back its open visit. It is idle (LANE_STATUS bits 6:4) 21 core cycles later.
   A write while BIST or the clear runs ends with PSLVERR.

LANE_CONFIG and INIT_VAR
   A shift k outside 1 to 8 ends with PSLVERR and leaves the register as it
   was. Change these registers only while the lane is idle. A change while the
   lane has samples in flight can reach a visit part way through, so one visit
   can see both values.

THR_INDEX and THR_DATA
   A write of THR_DATA stores bits 15:0 as the threshold of the selected bin
   and then advances the bin index by one, from 1023 to 0, so that you can
   load a lane's 1,024 thresholds with one THR_INDEX write and 1,024 data
   writes. A read of THR_DATA returns the threshold of the selected bin and
   leaves the index. A THR_INDEX write with lane 3 is stored, and the THR_DATA
   accesses that follow end with PSLVERR, as does any THR_DATA access while
   BIST or the clear runs. A new threshold applies from the bin's next fetched
   visit.

STATE_INDEX and STATE_DATA
   A write of STATE_INDEX reads the selected bin's 128-bit word into
   STATE_DATA before the access completes. It ends with PSLVERR, and reads
   nothing, unless the lane is idle and BIST and the clear are not running. A
   write with lane 3 ends with PSLVERR.

TEST_CONTROL
   Writing 1 to bit 0 starts BIST and writing 1 to bit 1 starts the clear. A
   start is accepted only when every lane is idle and neither runs, and a
   write with both bits set or with a start that isn't accepted ends with
   PSLVERR. A write of 0 has no effect. The done bit of TEST_STATUS rises 5,124
   core cycles after the core takes a BIST start, and 516 after a clear start.
   The done bits clear when the next start is accepted, and BIST_FAIL clears
   when BIST starts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lane fetch and APB threshold access on the lane's threshold macro
     - The fetch goes first. The APB access takes the next cycle without a fetch of that lane, which comes within two cycles.
   * - threshold write and the fetch of the same bin
     - A visit fetched after the write's PREADY uses the new value. For a visit fetched while the write is in flight the order is free.
   * - lane fetch and write-back on one bank
     - They never meet. The dwell rule spaces a lane's reads at least 24 cycles apart and after the previous write-back.
   * - three lanes entering new bins in the same cycle
     - The inverter serves the lanes in fixed rotation, one per cycle. Each result returns in time, and no request is lost.
   * - BIST or the clear and a lane or APB
     - A start needs every lane idle. While either runs, LANE_ENABLE writes, THR_DATA accesses, STATE_INDEX writes and starts end with PSLVERR. Other registers can be accessed.
   * - APB access and a core reset
     - An access that completes while the synchronized core-in-reset flag is set ends with PSLVERR. An access whose acknowledge crossed before the reset took effect ends OKAY. The reset then clears the registers that it wrote, but a threshold stays written.
   * - APB access and an APB reset
     - The access either completes in the core in full or has no effect. The APB side starts no new access until the core has dropped its acknowledge.
   * - LANE_CONFIG write and samples in flight
     - The order is free. Write the settings only while the lane is idle.
