dace-dcf design review
======================

The plan was reviewed against the statement of work before design work by
working concrete cases through it. Each row gives a case that failed on the
plan, its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named by their plusarg (``+test=NAME``), and model
tests by their name in ``tests/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With integer variances, k up to 15 and shifts that round down, steady
       haze at k = 8 with a 3-count spread drives the variance from 9 to 0 in
       18 samples, so the bin turns near-singular for good. At k = 12 a
       10-count rise of the haze never moves the mean. Two k = 1 updates with
       4,000-count residuals overflow the covariance.
     - high
     - Means 12.8, variances 16.8 and covariance 17.8 signed, every field and
       product saturating, k limited to 1 to 8, and each shift rounded by a
       uniform dither (see D3).
     - ``test_steady_haze_converges``, ``test_full_scale_saturates``;
       bench ``haze``
   * - R2
     - The 72 covariance bits don't fit the 64-bit ``hi`` macro.
     - medium
     - ``lo`` holds mean_n, mean_o and var_n, ``hi`` holds var_o, cov_no, count
       and status, 64 bits each.
     - bench ``revisit`` and ``haze`` (state words read back and compared
       with the model)
   * - R3
     - Bin 10 for 24 samples, then bin 11: bin 11's threshold and count reach
       the last samples of bin 10, and the write-back of bin 10 takes bin 11's
       means.
     - medium
     - Every per-visit value travels with its samples and switches with the
       first sample of the next visit. The write-back takes the means and
       count, then the covariance, of the visit that ended, delayed so that
       back-to-back write-backs don't overlap.
     - bench ``revisit`` (distinct threshold per bin, back-to-back
       revisits, every result and state word compared)
   * - R4
     - Three lanes entering new bins together need one inverter request per
       cycle, so its five products can't be shared, and it comes out near
       5,000 cells.
     - medium
     - Inverter budgeted at up to 5,000 cells with one request per cycle and
       a fixed rotation among lanes. The core is sized from the first
       synthesis.
     - bench ``workload`` (all lanes change bins together); cells per unit in
       the first synthesis record
   * - R5
     - An APB reset in the middle of a settings write clears the held address
       and data while the core acts on the request. A core reset during a read
       clears the read data after the acknowledge has started across.
     - medium
     - Held address, data and read-data registers without reset, a
       synchronized core-in-reset flag checked at each completion, and a
       minimum reset length that lets the flag rise before the core leaves
       reset.
     - bench ``core_reset``, ``apb_reset``, ``both_reset``
   * - R6
     - core_rst_n falls just after the edge that starts a write-back, and the
       flops at the macro pins clear inside the macro's hold window, so a
       random word is written.
     - medium
     - The core reset is synchronized in both directions, and every flop in
       the fan-in of a macro pin takes it synchronously or has no reset.
     - ``scripts/check_macro_fanin.py`` on the synthesized netlist in CI,
       shown to fail on ``tests/cases/macro_fanin_bad.v``
   * - R7
     - After the clear is started, software enables a lane and writes
       thresholds without waiting for done, and the writes are lost with an
       OKAY response.
     - medium
     - While BIST or the clear runs, lane enables, threshold accesses, state
       reads and starts end with PSLVERR. A start needs every lane idle.
     - bench ``bist``
   * - R8
     - With a new bin every cycle the threshold macro is read every cycle,
       so an APB threshold write waits forever and the bus hangs.
     - medium
     - The dwell rule stops fetching after a short visit, so a lane reads its
       macros at most twice in 24 cycles and a threshold access waits at most
       two cycles.
     - bench ``regs`` (threshold writes and reads while every lane changes
       bin each cycle) and ``dwell``
   * - D1
     - With one exponent shared by the three inverse terms, a bin with
       var_n = 10,000, var_o = 1 and no covariance stores the small term as 0,
       so a 10-sigma normal excess gives q = 0 and enters the haze estimate.
     - high
     - Each inverse term has its own exponent, and each term product is
       aligned by its own exponents before the sum.
     - ``test_unequal_variances``; bench ``detect``
   * - D2
     - core_rst_n falls just before the edge that takes the covariance into
       the write-back register. Accumulators with an asynchronous reset clear,
       the synchronously reset macro-pin flops miss it, and a partly zeroed
       variance is written.
     - high
     - The core reset asserts and releases on core_clk edges, so every core
       flop sees it at the same edge.
     - bench ``core_reset`` (reset in mid-traffic, then clear and state read
       back); timing of the reset net as an ordinary path
   * - D3
     - Rounding to nearest leaves a dead band: at k = 8 with samples of 100
       (90%) and 101 (10%) the mean settles at 100.5 and the variance at
       0.75, eight times too large.
     - medium
     - Each shift adds a k-bit dither from a per-lane LFSR instead of the
       constant half, so the expected step is exact. The sequence is specified
       and modelled.
     - ``test_dead_band``
   * - D4
     - In scan capture, test_mode is 1 and test_scan_en is 0, which is none of
       the modes, so hold between the core and APB domains is never checked.
     - medium
     - The shift mode leaves test_scan_en free, so capture paths between the
       domains are timed with both clocks from one test clock.
     - shift-mode constraints in ``flow/sdc/dace_dcf_shift.sdc``, checked by
       the early sign-off run in CI; slack after the clock tree not yet
       measured
   * - D5
     - The core-in-reset flag reaches the APB logic asynchronously, so the
       logic for PREADY and for PSLVERR can see it in different cycles.
     - medium
     - The flag passes through a two-flop apb_clk synchronizer before any APB
       logic uses it.
     - bench ``core_reset`` (reset in each cycle of a transfer); crossings
       check
   * - D6
     - Enabling a lane with one sample of bin A left gives a one-sample visit
       whose inverter request can be overwritten, so A or B is tested with the
       wrong inverse and a false dwell error is set.
     - medium
     - After enable the lane tracks without testing until the first sample of
       a new visit, and a lane fetches at most once in 24 samples.
     - bench ``dwell`` (lane enabled in mid-visit)
