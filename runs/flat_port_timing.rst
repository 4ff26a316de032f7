Port paths across the hierarchy: flat hold on the tagger's outputs and the fp_* inputs' setup
=============================================================================================

Flat timing of the layouts of b8fb1f4 missed hold at FF by 3.7 ps on
``tag_rsp_bucket[43]`` (by 8.2 ps in the revision, with 10 ps of hold
uncertainty), while the top's own sign-off passed with +0.006 ps of setup on
``fp_desc[131]``. This record follows the attempts on both, each judged by
flat timing (``make flat-timing``, ``REVISION=eco``) and by sign-off's slack
check alone (``signoff run ... --only slack``, its own ``--out``). Flat
timing now judges setup and hold as well as skew (commit e0d3a16, refusal
case ``tests/cases/flat_hold_tight.sdc``).

Diagnosis
---------

The failing flat path at FF::

    u_tagger/...response_bucket[7]/CLK   306.4 ps   (tagger register, launch)
    tag_rsp_bucket[43] (out)             384.1 ps   data arrival
    u_bank3/force_target_q[37]/CLK       389.1 ps   ports' reference register
    + 5.0 uncertainty - 6.35 pessimism removal      387.8 ps required
    slack                                            -3.66 ps

The tagger's registers are clocked about 80 ps before the banks' at FF, and
flat timing's reference for the port budgets is a register near the mean over
the whole hierarchy, which the banks' 4 x 11,000 registers set. The top's
own timing reads the same output through the tagger's view and its own
registers' mean, and its sign-off read +56 ps there. The top's layout repairs
therefore never saw the need.

The fp_* inputs: the repair stages on routed layouts read the constraints
before extraction, so ``at_mean_arrival`` picked the ports' reference register
on unextracted clock arrivals (``u_ingress.input_bucket[24]``, 7.3 ps before
the mean at SS once the parasitics were read). Sign-off reads the constraints
on extracted wires. The base fix read ``fp_desc[131]`` at +18.1 ps, and at
+6.6 ps with the constraints read again after extraction; sign-off read
0.0 ps. The remaining 6.6 ps lie in the extraction: sign-off's data path
was 5.6 ps slower, its capturing clock 8 ps and its reference 6 ps later.

Attempts
--------

Flat timing by ``make flat-timing``; sign-off by its slack check alone on the
top of that layout (a run of every mode and corner, then stopped).

============================================== =================== =================== ======================
Layout                                         Flat, base          Flat, revision      Sign-off, base top
                                               setup / hold (ps)   setup / hold (ps)   setup / hold (ps)
============================================== =================== =================== ======================
b8fb1f4                                        +13.9 / -3.7        +5.0 / -8.2         +0.006 / +11.6
1. HB1xp67 ahead of each tag_rsp_* output      +13.9 / +7.7        +0.1 / -0.2         -1.75 / +11.4
2. and constraints read after extraction,
   hold repair of missed ends under 8 ps       -2.5 / +7.4         +10.8 / +4.2        +3.7 / +8.7
3. base hold repair only under 3 ps            +13.2 / +1.2        -3.2 / +3.7         -
4. revision hold margin 4 ps (kept)            +13.2 / +1.2        +1.3 / +3.7         see below
============================================== =================== =================== ======================

What decided each step:

1. One HB1xp67 (about 18 ps at FF) ahead of the output buffer of each of the
   100 tag_rsp_* outputs, in the base fix (level settings
   ``port_delay_outputs`` and ``port_delay_cell``). Flat hold passed in the
   base revision, its worst then on ``scan_out[23]``. But the router moved
   222 nets to place them, the clock arrivals shifted by coupling, and
   sign-off read ``fp_desc[131]`` at -1.75 ps: the flow's own timing had
   moved it by -0.016 ps only, from its optimistic +18.1 ps.
2. The repair stages read the constraints again once the parasitics are in
   (``reference_ports_on_extraction`` in ``flow/eco.tcl``). The base fix then
   saw the fp_* inputs late, took delay cells off 214 paths (67 before) and
   swapped 611 cells to a faster threshold voltage, and sign-off read the top
   at +3.7 ps (``fp_tag[12]``). The same reading put the enq_* outputs' hold
   at 5.2 ps, under the fix's 8 ps, and the hold repair padded them: flat
   setup fell to -2.5 ps on ``enq_desc[248]``.
3. The base fix repairs hold only where an end is under 3 ps, since this
   stage reads the inputs' hold within 1 ps of sign-off (``fp_desc[49]``:
   12.45 ps against 11.6 ps) and the enq_* outputs' about 50 ps worse
   (``enq_desc[201]``: +5.3 ps against +57.1 ps). No end was under it. The
   revision's hold repair to 8 ps then padded ``enq_valid[3]`` and others,
   and flat setup missed by 3.2 ps. Its reference register had moved from
   a bank register (``u_bank3/u_input_buffer...stored_q[5]``, 51.6 ps of
   pessimism removal with the launching register) to an ingress register
   (13.1 ps), which alone took 38 ps from that path.
4. The top's revision repairs hold to 4 ps (level setting
   ``eco_revision_hold_margin``): flat timing passes in both revisions.

A listed weakness of flat timing, found here: a port's slack depends on
which register near the mean becomes the reference, through the clock
pessimism that the reference shares with the launching or capturing
register. Two layouts that differ by a few cells moved that by 38 ps on
``enq_valid[3]``. The check keeps the constraints' own reference, as
sign-off takes it.

Sign-off's slack check alone
----------------------------

Each run covered every mode and corner of the functional mode and was then
stopped; the figures are the worst of each report::

    layout 1, base top     func SS  worst max -0.001752  setup fp_desc[131]
                           func FF  worst min  0.011392  hold  fp_desc[49]
    layout 2, base top     func SS  worst max  0.003677  setup fp_tag[12]
                           func FF  worst min  0.008652  hold  fp_desc[245]
    layout 4, revision top func SS  worst max  0.007801  setup fp_tag[12]
                           func FF  worst min  0.004620  hold  fp_desc[72]

Layout 4's base top differs from layout 2's only by the hold repair that no
longer pads the enq_* outputs; the fp_* paths, which carry the top's worst
setup and hold, are the same cells. Its whole sign-off is the release run
(``runs/signoff_release.rst``).

Own checks on the release build (``make flat-timing``, ``REVISION=eco``):

=============================== ============ ============
Figure                          Base         Revision
=============================== ============ ============
Flat setup, SS                  +13.2 ps     +1.3 ps
Flat hold, SS                   +14.1 ps     +18.5 ps
Flat hold, FF                   +1.2 ps      +3.7 ps
Worst hold end at FF            enq_desc[201] tag_rsp_bucket[43]
Skew across the hierarchy, SS   80.0 ps      80.0 ps
Skew inside bank0, SS           55.6 ps      56.3 ps
=============================== ============ ============

Left open
---------

- The last stage of every layout (``flow/final.tcl``) and the layout
  summaries that ``make check-layout`` reads still take the constraints
  before the parasitics, so their port-path figures keep the earlier
  reference: the base top's summary reads setup +2.4 ps at SS where the
  repair stage, on the same layout, reads +6.1 ps. Only the repair stages
  read the constraints again. Changing the last stage reruns it at every
  level; it was not done for this build.
- Sign-off reads the fp_* input paths 6 to 10 ps worse than the repair
  stage even with the same reference (extraction: slower cells and later
  clocks on those paths), and the top's setup margin stays a few
  picoseconds: +3.7 ps on the layout of attempt 2.
- The enq_* outputs read about 50 ps worse in the flow's own timing than in
  sign-off's (``enq_desc[201]`` hold +5.3 ps against +57.1 ps at FF), and
  the cause was not traced; the base fix's hold floor keeps them from being
  padded on that reading.
