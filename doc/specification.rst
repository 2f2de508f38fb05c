dace-dcf specification
======================

dace-dcf is the dual-channel defect fuser of an unpatterned-wafer scanner's
detection ASIC. The scanner's front end delivers scatter samples under normal
and oblique incidence for three illumination spots. Each spot has its own lane.
A lane keeps a haze estimate for each of its 1,024 wafer-position bins, tests
every sample against the estimate of its bin, and reports the sample as no
defect, a particle, a pit or crystal defect, or not tested. An APB port on its
own clock loads thresholds and settings and runs memory BIST.

The block is one flat level, ``dace_dcf``, in IHP SG13G2. The core clock runs at
115 MHz (8.70 ns), and each lane takes one sample every cycle, so the block
takes 345 Msamples/s. The top parameter ``LANES`` is 3.

The RTL is frozen. A change to it now needs a reason from a timing or layout
report, a review or a failing test, and the change and its reason are
recorded with the run that asked for it.

The ports and registers, and the outcome wherever two requests meet on one
resource, are given in the interface description (dace-dcf interface). This
document gives the function, the arithmetic, the pipeline, the memories, the
clocks, resets and modes, the floorplan and the budgets.

Normal operation
----------------

After power-up you must hold both resets for their minimum length (see
`Resets`_), run the clear of all bins, load the thresholds and lane settings,
and then enable the lanes. From then on every valid sample on ``in_valid[i]``
gives exactly one result on ``out_valid[i]`` 16 core cycles later, whatever the
lane's state. The map builder downstream counts results, so the latency never
changes.

A visit is a run of valid samples of one lane with the same bin index. Invalid
cycles between samples do not end a visit. The front end guarantees that every
visit lasts at least 24 samples (the minimum dwell). On the first sample of a
visit the lane fetches the bin's 128-bit state word and 16-bit threshold, and
the shared inverter forms the inverse covariance of the fetched state. Every
sample of the visit is tested against that entry state. Samples that are not
detections and carry no flag then update the running estimate, which is
written back when the visit ends.

Sample and result
-----------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - normal
     - 12
     - normal-incidence scatter, unsigned counts
   * - oblique
     - 12
     - oblique-incidence scatter, unsigned counts
   * - bin
     - 10
     - wafer-position bin, 0 to 1023
   * - flags
     - 4
     - 0 normal saturation, 1 oblique saturation, 2 edge exclusion, 3 blanking

.. list-table::
   :header-rows: 1

   * - Result
     - Bits
     - Meaning
   * - class
     - 2
     - 0 no defect, 1 particle, 2 pit or crystal defect, 3 not tested
   * - score
     - 12
     - integer part of the test statistic q, saturated at 4095; 0 when not tested
   * - ratio
     - 8
     - oblique share of the positive excess; 0 when not tested
   * - bin
     - 10
     - the sample's bin

When ``out_valid[i]`` is low, the other result outputs of lane i are 0.

Bin state word
--------------

.. list-table::
   :header-rows: 1

   * - Field
     - Word bits
     - Format
     - Macro
   * - mean_n
     - 19:0
     - unsigned 12.8 (units of 1/256 count)
     - lo
   * - mean_o
     - 39:20
     - unsigned 12.8
     - lo
   * - var_n
     - 63:40
     - unsigned 16.8 (units of 1/256 count squared)
     - lo
   * - var_o
     - 87:64
     - unsigned 16.8
     - hi
   * - cov_no
     - 112:88
     - two's complement 17.8
     - hi
   * - count
     - 120:113
     - updates since the bin was empty, saturating at 255
     - hi
   * - status
     - 127:121
     - bit 121 near-singular, bit 122 dwell error, bits 127:123 spare
     - hi

Word bits 63:0 are held in the ``lo`` macro and bits 127:64 in the ``hi``
macro of the bin's bank. The spare status bits are written back as they were
fetched. The near-singular bit is written back as the inverter found it for the
visit's entry state. The dwell-error bit is set in the word of a visit that
ended early (see `Lane states and the dwell rule`_) and is otherwise written
back as fetched.

Arithmetic
----------

Every operation below is on integers, and it is exact unless it says
otherwise. ``>>`` on a signed value is an arithmetic shift (floor). The
reference model in ``model/dcf_model.py`` implements these steps literally, and
the RTL must give the same bits.

Leading-one normalization
~~~~~~~~~~~~~~~~~~~~~~~~~

For an integer ``v > 0``, ``norm12(v)`` returns a 12-bit mantissa and an
exponent::

    e = bit_length(v) - 12
    m = v >> e          if e >= 0
    m = v << -e         if e < 0        # m is then in [2048, 4095]

so that ``m * 2**e`` is ``v`` truncated to 12 significant bits.

Residuals
~~~~~~~~~

For a sample value ``x`` (12 bits) and a mean ``mean`` (12.8), the residual in
units of 1/16 count is::

    res16(x, mean) = clamp(((x << 8) - mean + 8) >> 4, -65535, 65535)

which rounds half up and fits in 17 bits, two's complement.

Test statistic
~~~~~~~~~~~~~~

The test of a sample uses the test residuals against the visit's entry means,
``rn = res16(normal, mean_n_entry)`` and ``ro = res16(oblique, mean_o_entry)``,
and the visit's inverse terms ``p``, ``t`` and ``s`` (see `Inverter`_). Each
term has a 12-bit mantissa and its own exponent, so that a large term never
pushes a small one to zero. The statistic is

    q = p * rn**2 + t * ro**2 - 2 * s * rn * ro

formed in units of 1/16 as follows::

    def term(m, e, prod, extra):            # m*2**e times prod, prod in units of 1/256
        if m == 0 or prod == 0:
            return 0
        mp, ep = norm12(abs(prod))
        x = m * mp                          # 24 bits
        sh = e + ep - 4 + extra
        if sh >= 0:
            return min(x << sh, 2**26 - 1)
        return x >> -sh

    tnn = term(pm, pe, rn * rn, 0)
    too = term(tm, te, ro * ro, 0)
    tno = term(sm, se, rn * ro, 1)          # the cross term counts twice
    negative = (s_sign == 1) != (rn * ro < 0)
    q16 = tnn + too + (tno if negative else -tno)
    q16 = clamp(q16, 0, 2**24 - 1)

``negative`` is true when ``s * rn * ro`` is negative, so that the cross term
adds to q. The score is ``min(q16 >> 4, 4095)``.

Ratio
~~~~~

The excesses are the positive parts of the test residuals,
``en = max(rn, 0)`` and ``eo = max(ro, 0)``. The ratio is the oblique share of
the total excess on a scale of 256, saturated to 8 bits::

    ratio = 0                                   if en + eo == 0
    ratio = min((256 * eo) // (en + eo), 255)   otherwise

Classification
~~~~~~~~~~~~~~

A sample is tested when its lane is in the fetching state and the sample
belongs to a fetched visit, none of its flags is set, the visit's entry state is
not near-singular, and the entry count is at least the lane's ``min_count``.
For a tested sample the class is 0 when ``q16 <= threshold``, where the
threshold is the bin's 16-bit value in units of 1/16 (unsigned 12.4). Otherwise
the sample is a detection, with class 1 (particle) when ``ratio >= boundary``
and class 2 (pit or crystal defect) when ``ratio < boundary``. Every other
sample has class 3, score 0 and ratio 0.

Update
~~~~~~

A sample updates the running estimate when it belongs to a fetched visit, has
no flag set and is not a detection. Near-singular bins and bins under
``min_count`` still update, so that they can fill and recover. The update
works on the running state (``mn``, ``mo``, ``vn``, ``vo``, ``cv``, ``count``),
which starts as the fetched word and carries every update of the visit so far.

When the running count is 0 the bin is empty and the sample is loaded::

    mn = normal << 8
    mo = oblique << 8
    vn = vo = init_var << 4
    cv = 0
    count = 1

Otherwise the residuals are taken against the running means before the
sample's update, and every field moves by its difference shifted right by the
lane's ``k`` (1 to 8)::

    dn = (normal << 8) - mn                     # units of 1/256
    do = (oblique << 8) - mo
    un = res16(normal, mn)                      # units of 1/16
    uo = res16(oblique, mo)
    pnn = min(un * un, 2**24 - 1)               # units of 1/256
    poo = min(uo * uo, 2**24 - 1)
    pno = clamp(un * uo, -2**24, 2**24 - 1)

    mn = clamp(mn + ((dn + da) >> k), 0, 2**20 - 1)
    mo = clamp(mo + ((do + db) >> k), 0, 2**20 - 1)
    vn = clamp(vn + ((pnn - vn + da) >> k), 0, 2**24 - 1)
    vo = clamp(vo + ((poo - vo + db) >> k), 0, 2**24 - 1)
    cv = clamp(cv + ((pno - cv + da) >> k), -2**24, 2**24 - 1)
    count = min(count + 1, 255)

The shift rounds by dither rather than by a constant half. ``da`` and ``db``
are k-bit values taken from the lane's dither register before it steps:
``da = lfsr & (2**k - 1)`` and ``db = (lfsr >> 8) & (2**k - 1)``. With a
constant half, a field stops moving once its difference falls below half a
step, so at k = 8 a mean can settle up to 0.5 count away from the true mean
and a variance several times too large. With a uniform dither the expected
step equals the exact difference divided by 2**k, so no field settles off its
true value.

The dither register is a 16-bit Fibonacci LFSR for each lane, set to 0xACE1 by
the core reset. It steps once for every update of the lane, loads included::

    bit = (lfsr ^ (lfsr >> 2) ^ (lfsr >> 3) ^ (lfsr >> 5)) & 1
    lfsr = (lfsr >> 1) | (bit << 15)

Detections are kept out of the update, so a defect never enters the haze
estimate. Flagged samples (saturation, edge exclusion, blanking) are kept out
for the same reason. Note that a threshold set well inside the haze keeps the
haze's own tail out too, so the variance settles low, and below a q of about 4
it collapses and the bin stops updating until the next clear.

Because each variance is formed from the residual against the mean before the
update, a steady source of variance v settles at ``v * 2 / (2 - 2**-k)``: 0.2%
high at k = 8, 3% at k = 4 and 33% at k = 1.

Inverter
~~~~~~~~

The shared inverter turns the entry covariance ``a = var_n``, ``b = var_o``,
``c = cov_no`` into the terms ``p = b / det``, ``t = a / det`` and
``s = c / det`` with ``det = a*b - c*c``, all in counts. A bin is near-singular
when a variance is below 1/16 count squared or the correlation coefficient
squared is at least 63/64::

    if a < 16 or b < 16:
        near-singular
    ma, ea = norm12(a)
    mb, eb = norm12(b)
    mc, ec = norm12(abs(c))      if c != 0, else mc, ec = 0, 0
    ab = ma * mb                                    # 24 bits
    cc = mc * mc
    eab = ea + eb
    ecc = 2 * ec
    if cc == 0:           dm = ab
    elif ecc > eab + 1:   near-singular
    elif ecc == eab + 1:  dm = ab - 2 * cc
    else:                 dm = ab - (cc >> (eab - ecc))
    if dm <= (ab >> 6):
        near-singular
    md, ed = norm12(dm)
    ed = ed + eab                                   # det is about md * 2**ed / 2**16
    recip = (2**23 - 1) // md                       # 12 bits, 1/md is about recip / 2**23

    def out(m, e):                                  # m * recip, normalized
        if m == 0:
            return 0, 0
        mo, eo = norm12(m * recip)
        return mo, e - ed - 15 + eo

    pm, pe = out(mb, eb)
    tm, te = out(ma, ea)
    sm, se = out(mc, ec)
    s_sign = 1 if c < 0 else 0

Each exponent is held as a 7-bit two's complement number. For a bin that is
not near-singular the exponents lie between -52 and 0. A near-singular bin has
every term 0, and its samples are not tested.

The inverter takes one request every cycle. It is shared by the lanes in fixed
rotation, one lane per cycle, so a lane's request waits at most two cycles for
its slot and its result is back at the lane before its first sample needs it.
A lane makes at most one request in 24 cycles (see `Lane states and the dwell
rule`_), so a request is never overwritten before its slot.

Lane states and the dwell rule
------------------------------

A lane is either tracking or fetching. In both states it compares each valid
sample's bin with the bin of the previous valid sample, whether the lane is
enabled or not. The first valid sample after a core reset starts no visit,
because the lane can't know whether the front end started inside a visit. A
sample whose bin differs from the previous one starts a new visit.

A tracking lane reports every sample as not tested, fetches nothing and updates
nothing. It changes to fetching on a sample that starts a new visit, when the
lane is enabled and at least 24 valid samples lie between the last sample of
the last fetched visit and this sample (or no visit has been fetched since the
core reset). That sample's visit is fetched. The count takes every valid
sample, whether the lane is enabled or not.

A fetching lane fetches every new visit whose predecessor lasted at least 24
samples. When a fetched visit ends after fewer than 24 samples, the lane sets
its sticky dwell-error bit, writes the visit back with the dwell-error bit of
its word set, and changes to tracking. The sample that ended the short visit
and the samples after it are not tested until the tracking rule fetches again.
When a lane is disabled it changes to tracking with the first sample that
reaches the bin compare after the register changes. Samples taken before that
are still tested, and the open visit is written back with them. Ending a visit
by disabling the lane is not a dwell error.

These rules keep the memories free of conflicts. A lane reads its state macros
at most once in 24 cycles. A write-back lands at edge 21 of the sample or
disable that ends its visit, and the next read of that lane comes at least 24
cycles after that sample, so a revisit always reads the word just written and a
write-back never meets a read on its bank. A lane that is enabled in the middle of a visit
starts testing at the next visit, so a partial visit is never tested against
the wrong inverse. The results after a dwell error are those of the reference
model, which applies the same rules.

Pipeline
--------

Edge numbers count core clock edges after the edge that registers the sample
at edge 0. The work of a row is done in the cycle before its edge, and its
result is registered at that edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - 0
     - input register at the west edge, with the compare of the bin against the previous valid sample's bin
   * - 1
     - dwell and quiet counters, lane state; on a fetch the state and threshold macros of the bin's bank take the read address
   * - 2
     - read data registered straight from the macro pins
   * - 3
     - bank select, visit context (entry state and threshold), test residuals, inverter request registered at the inverter
   * - 4 to 6
     - inverter slot, one lane per cycle in rotation
   * - 4 to 11
     - inverter, five stages; inverse registered at the lane at 9 to 11
   * - 4 to 13
     - ratio divider, one quotient bit per stage
   * - 10
     - residual products, each in two parts
   * - 11
     - products summed
   * - 12
     - products normalized; inverse terms switch with the first sample of the visit
   * - 13
     - term products
   * - 14
     - terms aligned and saturated; threshold, entry count and near-singular mark switch
   * - 15
     - q16, score, threshold compare; update decision and the accumulators' selects
   * - 16
     - output register at the east edge; mean and count accumulators and dither step; write-back takes the means and count; sample and running means copied for the update
   * - 17
     - update residuals and cross-product operands
   * - 18
     - update squares, with the dither added; cross product in two partial products
   * - 19
     - cross product summed and saturated
   * - 20
     - covariance accumulators; write-back takes the covariance
   * - 21
     - macro write

Each value that belongs to a visit travels with its samples and switches at
each stage when the first sample of the next visit reaches it. A visit's
write-back is triggered by the first sample or event that follows its last
sample (a sample of the next visit, or the disable of the lane), when that
reaches the accumulators. Each accumulator closes its loop in one cycle:
subtract, dithered shift, add, saturate, and the select between hold, update
and load of the fetched state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance, per lane
     - Macro
     - Contents
   * - ``u_even_lo``, ``u_even_hi``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - even bins, word bits 63:0 and 127:64
   * - ``u_odd_lo``, ``u_odd_hi``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - odd bins, the same split
   * - ``u_thr``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - threshold of bin 2w in bits 15:0 and of bin 2w+1 in bits 31:16 of word w

Bin bit 0 selects the bank and bits 9:1 the word. Each macro sits behind a
wrapper (``dcf_sram_512x64``, ``dcf_sram_512x32``) that ties ``A_DLY`` high and
holds the BIST port. The macros' clock-to-output is up to 6.6 ns at the slow
corner, so read data goes straight into a flop. Every core flop in the fan-in
of a macro input pin takes the core reset synchronously or has no reset, so
that a reset never changes a macro pin inside its hold window.

Memory BIST and the clear use the macros' own BIST ports, with ``A_BIST_CLK`` on
the core clock. BIST runs March C- on all 15 macros in parallel. A collar at
each macro compares its read data with the expected pattern and keeps a sticky
fail bit. The clear writes zeros to every word of every macro, thresholds
included. The controller holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle
on each side of every change of ``A_BIST_EN``. After power-up you must run the
clear before you enable a lane, because the macros start with random contents.
A reset during BIST or the clear leaves the memories undefined, and you must
run the clear again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core_clk
     - ``core_clk`` (west)
     - 8.70 ns
     - lanes, inverter, settings registers, BIST
   * - apb_clk
     - ``apb_clk`` (north)
     - 20 ns, asynchronous to core_clk
     - APB interface

The settings registers live in the core domain. An APB access to them crosses
by a four-phase request and acknowledge handshake with two-flop synchronizers
(``dcf_sync``). The held address, write data, read data and response registers
of the crossing have no reset, and each is held stable while the handshake
signal that qualifies it is high, so they stay valid when one side resets.

Every path between the two clocks is bounded to one core period (8.70 ns)
without clock latency and has no hold check, except the held request. The
held address, write data and direction load on the apb_clk edge that raises
``req`` and stay unchanged while it is high. The core loads from them only in
a cycle in which ``req_seen``, the second stage of its ``dcf_sync``, is high,
so at the second core edge after the edge at which the first stage has taken
``req`` high. At the earliest, ``req`` reaches the first stage just before
that edge, so the held request has two core periods (17.40 ns) from its launch
to its capture, less the clock skew within each domain (the spread target
below, 0.5 ns each) and setup. Its paths to the core are bounded to one and a
half core periods, 13.05 ns. The paths back (read data and response to the
APB side) keep the one-period bound, although the APB side takes them only
two apb_clk edges after its synchronizer sees ``ack``.

``make formal`` proves the cycle-level half of this argument on
``dcf_regs``. Two copies get the same inputs, except held requests that may
differ unless ``req`` has been high in the current cycle and the two before,
and every output and register of the two copies stays equal. The proof
assumes ``test_scan_en`` at 0 and ``req`` high for at least three core cycles
once it rises, which ``dcf_apb`` gives because it drops ``req`` only after
the synchronized ``ack`` or after three apb_clk cycles of core reset. It is
first shown to fail with a four-cycle window, with ``req`` free to fall after
one cycle, and with the scan enable on. An access that ``dcf_apb`` refuses
during a core reset loads the held request without raising ``req``, which
the core does not see, and is outside the proof.

Every clock gate is a ``dcf_clock_gate`` (sg13g2_slgcp_1) with its test enable on
``test_scan_en``.

Clock tree
~~~~~~~~~~

Each clock port drives a 16x buffer placed at its pin. The core clock then
runs on a planned trunk of 16x buffers, with a repeater every 800 um at most:
east along lane 1's channel to the 15 um gap between lane 1's hi and
threshold macros, up and down that gap to the channels of lanes 0 and 2, and
along each channel in halves of the core width (983, 491 and 246 um) to
eight taps, 24 in all. Vertical trunk wires cross a macro row only in that
gap, because the macros block Metal1 to Metal4. Every core sink is hung on
the tap of its band and of its eighth of the core width, and the tree builder
builds only the tree under each tap and the APB clock's tree. Every leaf
buffer drives at most eight sinks, since the cells' fanout limit of 8 applies
to clock nets too.

The lanes' registers are sliced by bit under the macros' pins, so the
registers of one pipeline stage spread along the whole channel, up to 2.3 mm.
Before the tree is built, every clock gate is split into one copy per group of
at most eight of its registers within 60 um (half perimeter), placed among
them, with the same enable and test enable. A copy with more than four
registers drives them through a 4x buffer, because the gate's 1x output
takes up to 0.17 ns of slew on eight at the typical corner. The copies are
sinks of the tap trees and drive their registers without a tree of their own.
The copies of one gate take their enable through a 4x buffer for each group
of up to eight copies within 300 um, placed among them. Without it, the
repair on the global routes put one 1x buffer on seven copies along 2.5 mm of
channel, at 4.8 ns of slew (run r3).

The tree builder stops dividing a net once it has eight sinks or fewer,
however far apart they lie. After the tree, every last-level net whose sinks
span more than 100 um (half perimeter), or whose buffer lies more than 50 um
from their centre, therefore gets a 4x leaf buffer for each group of up to
eight sinks within 30 um, placed at the group's centre.

Registers without a gate then sit about two levels above the gated ones, so
every leaf whose registers arrive more than 0.1 ns before the median gets a
chain of buffers (about 0.12 ns each) in front of them. The chain is 1x except
its last buffer, a 2x, which drives up to eight registers. A 1x there gave
up to 173 ps of clock slew at the typical corner on run r3's tree, over the
150 ps limit, and the 2x gave no pin over it (run e2). The macros keep their
early clock, which their read paths use.

The ECO after routing upsizes by one step every clock buffer that drives a
register clock pin with more than 0.16 ns of slew on the extracted wires, to
keep the pins under sign-off's 150 ps at the typical corner (about 185 ps at
the slow corner).

The insertion delay follows from the die. The core_clk port is on the west
edge, and the trunk from it to a tap runs 2.2 mm to the gap, 0.6 mm up or down
it and 1.8 mm along a channel in halves, 4.6 mm in all. A 16x trunk stage over
700 to 800 um of wire takes about 0.28 ns at the slow corner (placement
parasitics, run p7), so the taps see the clock 2.0 to 2.2 ns after the port.
Below a tap, fanout 8 over the 120 to 170 sinks planned for it takes the tree
builder's 16x root and three levels of 8x buffers, 0.12 to 0.2 ns each, about
0.6 ns. A gated register has the gate (about 0.22 ns) and its 4x buffer
(about 0.12 ns) in place of the last level. This gives about 3.0 ns for the
latest register, which is the target at the slow corner.

The spread target follows from the sign-off's window for registers on port
paths, which for a block with macros is 3% of the period or 500 ps, whichever
is larger, about the mean arrival. A spread of every core register's arrival
within 0.5 ns at each corner keeps every port register inside it. The earlier
target of 0.30 ns was the window of a block without macros.

In scan test one clock drives both clock ports, so the APB flops must be
clocked with the core registers. The APB tree is small, and after the core
tree is built the flow puts delay cells (sg13g2_dlygate4sd3_1) between the
``apb_clk`` port and its tree, one at a time, until the APB flops' mean
arrival is no more than 0.15 ns under the core registers' mean at the slow
corner. A cell adds about 0.6 ns, so the APB mean can end up later than the
core mean. In functional mode the clocks are asynchronous and the APB port
budgets count from the mean arrival, so the delay changes no functional
timing.

Run s2 split the 214 clock gates of the netlist into 3,823, with 719 gate
buffers and 999 enable buffers. Its taps carry 42 to 406 sinks rather than the
planned 120 to 170, the fewest at the east end, and the tree builder's path
depth under them is two to six buffers. The leaf split added 875 buffers on
286 nets, the balance delayed 1,151 of 4,236 leaf nets with 1,873 cells, and
four delay cells took the APB mean from 1.03 to 3.47 ns against the core's
3.21 ns. At that stage, on placement parasitics, the core registers were
clocked from 3.04 to 3.53 ns at the slow corner (median 3.185 ns), a spread of
0.50 ns. On run s3's routed database, with sign-off's extraction, they are
clocked from 2.57 to 3.28 ns in the func mode, so the spread has grown to
0.71 ns, and the insertion delay is still over its target (see
`Physical targets`_). The port registers still lie inside sign-off's window
in every mode and corner of run s3. In shift mode, where one clock reaches both trees,
its registers spread 0.91 ns at the slow corner. Its ECO stopped, and without
it no register clock pin is over 150 ps at the typical corner (worst 117 ps).
The nets that feed the enable buffers of the split gates carry run s3's worst
signal slew, 4.86 ns at the slow corner.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. Each must be held low for at
least 4 apb_clk cycles plus 2 core_clk cycles (97.4 ns at the nominal clocks),
with both clocks running.

The core reset is synchronized in both directions by ``dcf_reset_sync``, so the
core's reset asserts and releases on core_clk edges. Core control flops take
it synchronously, and datapath registers that every valid bit qualifies have no
reset. It asserts 2 to 3 core_clk
cycles after ``core_rst_n`` falls and releases 2 to 3 cycles after it rises.
An asynchronous assertion could clear the accumulators just before the edge
that takes the write-back, while the flops at the macro pins, which must take
their reset synchronously, miss it, and a corrupt word would be written. A
core reset alone clears the lanes (tracking, not enabled, dwell errors clear,
previous bin unknown, dither registers 0xACE1), the settings registers and the
BIST controller. Samples that arrive while the core is in reset give no
result, and results still in the pipeline are dropped. An open visit is
dropped without a write-back, so its bin keeps the word that it had before
the visit. A write-back that is already under way when the reset takes effect
may or may not complete, so disable the lanes and let them go idle before you
reset the core.

The core-in-reset flag is the core's synchronized reset, passed through a
two-flop apb_clk synchronizer before any APB logic uses it. While the flag is
set, an APB access ends with PSLVERR or waits for the flag to clear, as the
dace-dcf interface describes, and a pending access to the core ends with
PSLVERR as soon as the flag is seen. The minimum reset length lets the
flag rise before the core's reset releases, so that no access can cross into a
core that has just left reset. After its reset the core side of the handshake
waits for the request to be low before it takes a new one, so a stale request
is never performed.

The APB reset asserts asynchronously and releases through ``dcf_reset_sync`` on
apb_clk. It clears the APB interface only, and the core keeps running. An
access that it interrupts either completes in the core in full or has no
effect. While the APB side is in reset ``apb_pready`` and ``apb_pslverr`` are
low and no access is accepted.

In test mode (``test_mode`` 1) each domain's reset follows its pin and bypasses
its synchronizer.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Conditions
     - Clocks
   * - func
     - ``test_mode`` 0, ``test_scan_en`` 0
     - core_clk 8.70 ns, apb_clk 20 ns
   * - shift
     - ``test_mode`` 1; ``test_scan_en`` free, so capture is timed too
     - both clock ports at 40 ns from the chip's one test clock, timed together
   * - mbist
     - as func, with ``A_BIST_EN`` at 1 on every macro
     - as func

In scan capture the two clocks come from one test clock, so paths between the
core and APB domains are real and must meet hold. The shift mode therefore
leaves ``test_scan_en`` free, and its timing covers both shift and capture.

Test
----

Every flop is scanned. The flow stitches eight chains by location, balanced to
one flop, with heads and tails at the south-west. A chain that passes from one
clock's flops to the other's has a lockup latch (sg13g2_dllrq_1) there, and no
chain ends on the first stage of a synchronizer. The ports ``test_scan_in`` and
``test_scan_out`` exist in the RTL, where the outputs are tied low.

Size
----

The plan's cell counts were estimates. The planned size of each unit is now
its count in the hierarchical synthesis of the frozen RTL
(``scripts/count_cells.sh``, logic cells without the flow's buffers and ties,
before scan; runs/first_synthesis.rst). The flat synthesis of the flow, which
sign-off counts, has 80,805 logic cells, since flattening and scan add to it.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Planned size
   * - lane, each of three
     - 8,500
     - 18,246
   * - shared inverter
     - 2,500 to 5,000
     - 7,634
   * - APB interface and registers
     - 1,000
     - 1,492
   * - memory BIST controller and collars
     - 1,500
     - 1,258
   * - all standard cells
     - 30,500
     - 64,056

Floorplan
---------

Each lane is a band running west to east, with lane 0 at the top. A band holds
a row of even macros at its top (R0, pins facing down), a logic channel, and a
row of odd macros at its bottom (MX, pins facing up). The ``lo`` macro sits west
of the ``hi`` macro, and the threshold macro sits east of them in the even
row. Samples enter at the west edge at their lane's height, flow east along
their channel, and leave at the east edge. North-south traffic (APB, BIST, the
inverter and test) runs in the macro-free columns west and east of the macro
field, because the macros block Metal1 to Metal4. The inverter sits in the east
column at the middle band. Its request registers, which take each lane's
entry state, are held there during global placement, in an array of columns
24 um apart on every other row, from 40 um east of the macro field at the
core's middle height. After global placement they are released to the
legalizer and repair like any cell. The long wire from a lane then falls on
the request transfer, which has no logic and the whole cycle. Left free, the
placer put lane 0's registers beside its state macros, 1.4 mm west of the
inverter's first stage, whose normalization logic then crossed the macro rows
(run r3).

Each macro's read data goes straight into a register, with no logic in
front, because the data leave the macro 6.4 to 6.6 ns after the clock at the
slow corner. These 864 read registers are held during global placement at
their output pin's x, in the two rows next to the macro's keep-out, and then
released to the legalizer. Left free, the placer pulled them toward their
loads in the channel, up to 334 um from their pins, and 72 output pins drove
more than their 64 fF limit (run s5).

The 512x64 macro is 784.48 by 191.34 um and the 512x32 macro 416.64 by
191.34 um, so the 15 macros take 2.04 mm2. The even row of a band is
784.48 + 784.48 + 416.64 = 1,985.6 um long plus two 15 um gaps.

The core height follows from the bands: 3 x (2 x 191.34 + 210) + 2 x 20 =
1,818.0 um, rounded up to 481 rows of 3.78 um, 1,818.18 um. The 210 um channel
holds a lane's fetch and accumulator logic under the state bits with room for
its east-west wiring, which overflowed a 170 um channel in global routing. The
core area is the macro area plus the standard-cell area of the final
database, divided by the 53% utilization. With one tie cell shared by up to
eight tied pins and the planned clock tree, the standard cells took 1.754 mm2
at global routing (run r3), and the antenna diodes after routing add little,
so the core is (2.040 + 1.755) / 0.53 = 7.16 mm2, or 3,938 um at the core
height. The flow fixes the core at 3,931.20 um (8,190 sites of 0.48 um). The
die adds at least 10 um on each side, with the core's corner on the site and
row grid, which gives 3,952 by 1,840 um, inside the locked outline of 4,085 by
1,840 um that the first routed builds used. The die and core are numbers in
the flow settings, so a later synthesis does not move them. The floorplan
step prints its estimate of the placed utilization against the 53% window
instead (53.1% in run s2). The final database of run s3 holds 1.786 mm2 of
standard cells and antenna diodes, which gives (2.040 + 1.786) / 7.148 =
53.5%. The macro field starts 500 um from the west edge of the core, which
leaves an east column of about 1,415 um for the lanes' statistic and class
logic and the inverter.

.. list-table::
   :header-rows: 1

   * - Item (run s2)
     - Place
   * - die
     - (0, 0) to (3,952, 1,840) um
   * - core
     - (10.08, 11.34) to (3,941.28, 1,829.52) um
   * - rows
     - 481 rows of 8,190 sites, cut around the macros and their 10 um keep-out into 815 segments
   * - channel centres of lanes 0, 1 and 2
     - y 1,533.2, 920.5 and 307.8 um
   * - vertical clock trunk, in the gap beside lane 1's threshold macro
     - x 2,102.4 um
   * - core_clk and apb_clk port buffers
     - (10.08, 853.29) and (122.25, 1,825.74) um
   * - inverter request registers during global placement
     - 441 cells in 14 columns from x 2,566.7 um, y 797.6 to 1,031.9 um

Power grid
~~~~~~~~~~

The power grid has Metal1 rails, Metal5 straps over the macros that join
their Metal4 supply pins, TopMetal1 straps north-south at a 101.34 um pitch
and TopMetal2 straps east-west at a 100 um pitch, both 8 um wide. VDD and VSS
each have three TopMetal2 taps on the north edge and three on the south, at a
sixth, a half and five sixths of the width. Each VDD tap lies a quarter of the
TopMetal1 pitch west of its point and each VSS tap a quarter pitch east, over
a TopMetal1 strap of its own net. The TopMetal1 pitch is therefore the whole
fraction of the third of the die width between taps that lies nearest to
100 um, 1,317.3 / 13, which rounds to 101.34 um (12 taps on that pitch in run
s2).

Metal5 straps are built over the macros only, because the rest of the grid
already holds the drop far below its limit and Metal5 is the only signal
layer that crosses the macro rows. At the peak workload's 129 mW (sign-off's
power at the typical corner over the workload's traffic, run s20's routed
database before the ECO) the block draws about 108 mA at 1.2 V.
About 1.28 m of standard-cell row carries it (2,671,796 sites of 0.48 um in
run s2), so a Metal1 rail, shared by two rows, takes about 0.17 uA per um. A
0.44 um rail at 0.135 ohm per square (0.31 ohm per um) fed by via stacks
under TopMetal1 straps 101.34 um apart drops j r L^2 / 8 = 0.07 mV in the
middle of a segment, under 0.01% of the supply, and still under 0.1% where
the local current is ten times the mean. The drop that sign-off measured on
run s20, 9.2 mV on VDD and 8.8 mV on VSS, lies in TopMetal1 and TopMetal2
between the six taps. Metal5 straps of 2 um at a 30 um pitch over the whole
core would add about 6% to the east-west conductance of the 8 um TopMetal2
straps (0.0145 ohm per square), which lowers that drop by about 0.4 mV, while
they would take about 13% of the Metal5 tracks over the cells.

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

Before detailed routing the flow places decap cells of 4.5% of the
standard-cell area, half a point above the 4% target. Every clock buffer gets
a sg13g2_decap_4 on the nearest free site within 20 um, and the rest go to the
free sites nearest the lanes' accumulator, statistic and class logic and the
inverter, within 50 um. The step then fills the remaining row gaps, with decap
cells where four sites or more are free and plain fillers in the rest (see
`Density fill`_). In run s2 it measured 1,785,246 um2 of standard cells and
placed 80,342 um2 for the target, 5,292 cells beside the 5,295 clock buffers
(three found no free site within 20 um) and 5,778 in the arithmetic, all
within 1.4 um of an arithmetic cell. The antenna repair after routing takes
out the decaps and fillers beside the gate pins that it protects and places
diodes there (325 diodes in the final database of run s3).

The router's antenna check, like sign-off's, reads each SRAM's abstract. It
leaves out the macro's own wire between an input pin and its gates, which
takes up to 41% of the ratio, and it counts a macro's output driver as
joining the net on every layer, where in the layout the driver joins it only
on the layer that reaches the pin. So after the clock tree and before global
routing, the flow puts an antenna diode (sg13g2_antennanp) in the free site
nearest to every macro input pin and to every gate pin that a macro output
drives: within 40 um, or 80 or 160 um where nothing nearer is free, and the
flow stops when a pin finds no site. The diodes are placed before routing,
so a new route does not leave these gates without one, and the repair on the
global routes sees them as loads. In the GDS check a diode counts for a
layer only when the gate's wire, up to that layer, reaches it, so a route
that rises from the gate to a higher layer before it comes down to the diode
leaves its lower wire counted. Run s21 placed 4,740 on its clock-tree
database, 3,876 at macro input pins and 864 at the gate pins that macro
outputs drive, 16.0 um from the pin on average and 31.8 um at most. The
project's GDS antenna check measures the result on the filled GDS with the
macros' own wire and gates. Where the repair on the global routes puts a
buffer in front of a macro pin, the pin's diode can be left on a net whose
other macro pins lie farther away; the touch-up after the ECO moves a diode
more than 50 um from the nearest of them beside it, unless a pin of the net
has less than 0.15 ns of hold slack.

A spare cluster holds two flops, a NAND2, a NOR2, a MUX2, two inverters and a
tie-high and tie-low cell, with inputs tied and outputs open. The spare flops
take the clock of the nearest functional flop within 50 um, or the clock
root, so that they are clocked in every mode, and they stay out of the scan
chains. The clusters are placed after detailed placement on a grid whose
pitch is at most 1.15 times the 150 um reach, so that no point of a grid
square lies farther than 0.81 of the reach from its centre. The rest of the
reach is left for the cluster's own spread, its offset from the grid point
and the clock and repair buffers placed after it. Clusters are added where
cells remain out of reach. In run s2 the grid had 23 columns and 11 rows
(170.9 by 165.3 um), 193 of its points had rows nearby, and no cluster had to
be added. Its 1,737 spare cells take 30,115 um2, 2.00% of the standard-cell
area.

Density fill
------------

The GDS that sign-off reads is the merged final GDS with fill added by
``flow/scripts/fill.py`` (``make fill``). It fills Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2 on their filler datatype (22), inside a
10 um margin at the die edge, with each layer's fill in a holder cell of its
own (``FILL_FEOL``, ``FILL_Metal1`` to ``FILL_TopMetal2``). The die is cut
into tiles of 110 um (260 um for the top metals), and each tile is filled to
about 45% (top metals 40%). Where a window of 800 by 800 um would come within
3 points of its minimum, its tiles are filled to capacity, which keeps Metal5
over 25% in the windows of the macro field. The front-end layers take no fill
over a macro, and a metal takes none over a macro that draws on it, so over
the macros only Metal5, TopMetal1 and TopMetal2 are filled. The last two
columns give fill.py's estimate for the filled GDS of run s3.

Fill beside a wire adds to its capacitance. Extracted as grounded metal, the
fill of run s16 took setup at the slow corner from -0.072 to -0.247 ns. The
fill therefore keeps clear of the nets that have little setup margin. Before
the fill, ``flow/scripts/fill_keepout.tcl`` extracts the final database as
sign-off does, times it in the functional mode at the slow corner and lists
the routed wires of every net whose driver has less than 0.3 ns of setup
slack, which is the 0.175 ns that the fill cost s16 with a margin. fill.py
then keeps its fill 2 um from those wires on their own layer and 0.5 um clear
of them on the layers directly above and below. On run s17's database the
list held 3,617 nets and 145 mm of wire, and the grounded-fill setup was
-0.102 ns on 20 endpoints (TNS -0.92 ns) instead of -0.247 ns on 42
(runs/fill_keepout.rst). Keeping the fill clear of the clock nets as well
gave no further gain and cost hold margin, so the clock nets take fill as
before.

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole die
     - Any 800 um window
     - Run s3, whole die
     - Run s3, windows
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - 38.2%
     - 34.5% to 41.5%
   * - GatPoly
     - at least 15%
     - not checked
     - 26.0%
     -
   * - Metal1
     - 35% to 60%
     - 25% to 75%
     - 41.7%
     - 40.3% to 43.5%
   * - Metal2
     - 35% to 60%
     - 25% to 75%
     - 37.2%
     - 24.3% to 56.0%
   * - Metal3
     - 35% to 60%
     - 25% to 75%
     - 38.6%
     - 27.2% to 53.0%
   * - Metal4
     - 35% to 60%
     - 25% to 75%
     - 45.9%
     - 36.5% to 50.2%
   * - Metal5
     - 35% to 60%
     - 25% to 75%
     - 46.7%
     - 42.2% to 51.3%
   * - TopMetal1
     - 25% to 70%
     - not checked
     - 42.4%
     -
   * - TopMetal2
     - 25% to 70%
     - not checked
     - 41.9%
     -

By that estimate the emptiest window of run s3 holds 24.3% Metal2, under the
25% minimum, and every other figure lies inside its limits. The kit's density
deck found no marker on run r3, whose emptiest Metal2 window fill.py put at
24.9%, and it did not finish on run s3.

Activ fill does not fit in the rows, and the standard cells with plain
fillers leave about 30% Activ. Every row gap of four sites or more therefore
takes a decap cell (about half Activ) before detailed routing, and the
narrower gaps take plain fillers at the same time. The filler step after
routing then finds no gap (none placed in run s2). With the decaps, run s3
draws 37.7% Activ before fill.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - macro read to flop
     - 6.6 ns clock-to-output plus 5% derate, with no logic
   * - accumulator loop
     - one cycle, about 5.5 ns of logic at the slow corner
   * - input
     - 3.5 ns outside, 4.9 ns inside to the input register
   * - output
     - 4.35 ns outside, about 4.0 ns inside from the output register
   * - APB
     - 9 ns each way at 20 ns
   * - held APB request to the core
     - 13.05 ns, one and a half core periods (see Clocks)
   * - other crossings between the clocks
     - 8.70 ns, one core period
   * - inverter request and result
     - one cycle of transport each way, up to 1.9 mm
   * - latency
     - 16 cycles, fixed

Physical targets
----------------

The targets below are measured on the final database and the filled GDS.
The final database is the routed database after the ECO, a stage after
routing that repairs setup, hold and slew on the extracted wires, legalizes
only the new and resized cells, and routes again only the nets that they
touch. Its setup repair sizes cells and swaps pins but inserts no buffer,
because buffers that it inserted were timed without their routed wires.
Where a driver on a failing path has an edge slower than 0.4 ns, its loads
more than 150 um away that are not on the path are moved to an 8x buffer
beside it, and the cells are sized again. Nets whose pins lie within 2 um
of a new or resized cell are routed again inside their earlier global
routes, so that they cannot take a longer way round a full macro gap. It
upsizes to 8x every buffer that drives a macro input pin with an edge slower
than 0.45 ns, and puts a 4x buffer beside each such pin that another kind of
cell drives, so that the pin stays within the macro's 0.595 ns limit after
routing. A touch-up stage follows the ECO. It moves every antenna diode on a
macro input net that lies more than 50 um from the nearest macro pin of its
net to the nearest free sites, measured in both axes, unless a pin of the
net has less than 0.15 ns of hold slack; the antenna repair chooses its row
by height alone, and beside the macro field that row stops at the halo. A
moved diode keeps 2 um clear of the cells beside it in its row. It puts a
diode at the nearest free sites beside every gate pin on the net of an
input port, since in the block's layout the port's pin and its wire to the
gate carry no diffusion until the chip joins the port's driver; it does so
after the ECO, which puts hold cells on these nets. It
routes again, with their jogs barred, the nets whose extracted network the
ECO's last extraction found split, and when a net routed again comes out
over its antenna ratio it puts a diode beside the gate pin and routes once
more. It hands its database to the final stage
only when nothing is left unrouted, the router leaves no marker, no antenna
is over its ratio, no more nets are split, setup is within 10 ps of the
ECO's and hold is met. The database that it hands on is written before
its extraction, because the extraction rewrites every wire as one ordered
path and drops the router's patches, which leaves width and notch errors at
some corners. The figures below are run s14's, measured by the
project's layout target check and by sign-off on its final database and
filled GDS; run s14 predates the touch-up stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - As built
   * - utilization (macros and standard cells, without fillers, decaps and taps, over the core)
     - 53% plus or minus one point
     - 53.43% (run s14)
   * - core_clk and apb_clk register clock arrival spread, each corner
     - at most 0.5 ns
     - core_clk 0.684 ns slow and 0.370 ns fast, apb_clk 0.349 and 0.130 ns, func mode (run s14)
   * - clock insertion delay at the slow corner
     - at most 3.0 ns
     - core_clk 3.449 ns (mean 3.071 ns), apb_clk 3.469 ns (mean 3.292 ns), func mode (run s14)
   * - decap cell area
     - at least 4% of the standard-cell area, in every lane's channel and beside the clock buffers
     - 4.50% placed for the target, and a decap in each remaining row gap of four sites or more, 163.6% of the cell area in all, in every lane's channel and within 10 um of 99.2% of the clock buffers (run s14)
   * - distance from any standard cell to a spare cluster
     - at most 150 um
     - 127.1 um (run s14)
   * - TopMetal2 lines wider than 5 um that run side by side for over 50 um
     - at least 5 um apart
     - 42 um, the gap between 8 um straps on a 50 um half pitch, in the database and in the filled GDS (run s14)
   * - static IR drop per rail at the peak workload's power
     - under 1.6%, which is 2% at 1.25 times that power
     - 0.77% on VDD and 0.74% on VSS at 129.2 mW, the workload's traffic (run s20's routed database before the ECO, an estimate; run s19 averaged over the whole run: 0.64% at 105.8 mW)
   * - antenna ratio in the GDS, with the macros' own wire and gates, each gate
     - at most 200 without a diode (cumulative metal over gate area; a diode or driver counts from the layer on which it joins the net)
     - not measured on a final database built with the macro and port diodes; run s21's route-stage database before the ECO: no macro net over, one gate at 201.7 on Metal3 (the delay cell on input port in_normal[0])

Run s14 misses two targets: the core_clk spread at the slow corner, by
0.18 ns, and the insertion delay at the slow corner, by 0.45 ns on core_clk
and 0.47 ns on apb_clk. The arrival spread and the insertion delay are
derived in the clock section. The insertion delay also bounds the part of
the tree that on-chip variation derates without a common path to credit.
