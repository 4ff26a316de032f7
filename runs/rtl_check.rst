Write buffer registers, the bank's rtl check and the layouts made again
=======================================================================

The bank failed the sign-off command's rtl check alone on the build of
1c42e63 (runs/window_reach.rst): 179 registers' next states and 48 macro
inputs of the second expected-tag buffer read as different from the RTL,
while the equivalence checker proved the netlist equal to the RTL. We
traced the cause, changed the write buffer's registers (8fd6aee), and laid
out every level of both revisions again.

Cause and mend
--------------

The buffer kept each entry's word, mask and four 12-bit fields in register
arrays (``entry_value [ENTRIES][4]``). Read with Yosys's SystemVerilog
front end (``read_slang``), which the command's folder shows it uses, the
bank's RTL gives 24 memories, six of them these arrays in the two
expected-tag buffers. A memory is named by entry and 48-bit word, while
synthesis names the registers by entry, field and bit, so the check paired
them by other means, which worked for ``g_expected[0]`` and not for
``g_expected[1]``. Declaring the fields packed (46d2e01) gave one naming but
kept the memories, and the check still read 323 registers as different.

Each entry's state is now three plain registers in a generate scope of its
own (``g_entry[e].word_q``, ``mask_q`` and a packed 48-bit ``value_q``). The
front end then finds no memory in either buffer, and both sides name the
registers alike. The logic is unchanged, and the bench passes as before.

============================= ================================== ==================
rob_bank rtl check            before (1c42e63)                   after (8fd6aee on)
============================= ================================== ==================
registers                     179 of 6856 differ, 144 unpaired   pass
macro inputs                  48 of 1460 differ                  pass
items                         4 of 6                             6 of 6
============================= ================================== ==================

What followed in the layouts
----------------------------

- The new netlist took fewer hold cells (2,070 against 2,539), and the
  bank's routed utilization fell to 56.9% against its 58% target (at most
  one point under). The floorplan's growth allowance now follows the last
  routed bank, 18% of the netlist's cell area instead of 22%, and the bank
  routes at 58.4%.
- The revision's sign-off had read 107.5 ps on one macro clock buffer, a
  BUFx8 copied from the tree, against its 90 ps limit, which the
  revision's repair may not mend on the clock tree. A macro clock buffer of
  the bank now takes BUFx12 at least (``macro_clock_min_drive``).
- The top's revision took three SDFHx1 to SDFHx4 for setup, and
  legalization moved them up to 8.2 rows (two allowed). In the revision
  registers keep their size, and a resized cell that legalization moves more
  than two rows gets its first master and place back (one buffer of the top,
  3 rows).
- Flat timing read setup at -23.0 ps on the ``tag_rsp_*`` outputs, with the
  tagger's response registers now clocked later against the flat reference
  than before. The port delay cells on these outputs came off (flat hold
  there +47 ps or more), which left -18.5 ps, where the top's own repair
  stage read +15.1 ps. The top's reference register shares 35 ps of clock
  path with the tagger's clock pin, which the flat reference, a bank
  register, does not. The base repair now judges delay cells on those
  outputs by 35 ps less setup (``eco_flat_setup_offsets``) and took 158
  cells off, against 91.

============================= =========== =========== ===========
Flow timing at SS (ps)        bank        tagger      top
============================= =========== =========== ===========
base, last stage              +5.4        +9.3        +9.9
revision, repair stage        +12.0       +12.2       +15.3
============================= =========== =========== ===========

================================ ============ ============
Flat timing                      base         revision
================================ ============ ============
setup, func, SS (before)         -23.0 ps     -23.0 ps
setup, func, SS                  +3.7 ps      +3.7 ps
hold, func, FF                   +14.3 ps     +12.0 ps
================================ ============ ============

The revision changed 0.13% of the bank's cells, 0.45% of the tagger's and
0.33% of the top's, and moved one bank cell by one row (``make
check-eco``). The top's supply feed points were written again for the new
bank channels (``make power-sources``).

Mutants
-------

The mutants are drawn from a list of the RTL's mutation points, so the new
registers moved the tagger's draw: its first run caught 23 of 30 where 26
are needed. Three bench cases were added for survivors that a run can
reach, each seen to fail on its mutant:

- a counter wrap in field 0 of the first macro at random gaps, so that the
  count is read from the write buffer (a register bit of an entry held at
  0 fails at tag 1024, 3,076 failed checks with the bit held in every
  buffer);
- tagger reads with a core reset that the request meets at the core, which
  must not be answered OK (an ok bit held at 1 in reset);
- in the tagger's own run, lane 0's request count past 2^19 (bit 19 of
  REQUESTS[0] held at 0).

The second run caught 25 of 30. The wrap then had no gaps, so the count
came from the response register and the buffer's bit was never read.

The survivors left have no bench case. Two change only which entry issues
first or when (an entry that waits for any read, and a fixed round-robin
start), one needs the buffer full, which one write a cycle never reaches,
and one needs the ring's acknowledge still high when the next request is
raised, which the core clock, 12 times the ring clock, always clears first.

Sign-off
--------

Each level was run whole on the layouts of commit 8b396a9 with
``--record``. The bank's first run, on the bench before the three cases,
already printed SIGNOFF PASS, with the rtl check at 6 of 6 items::

    PASS  rtl          6 of 6 items passed, 1879 s
    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= =========== =========== =========== ===========
Run                       Verdict     Setup (ps)  Hold (ps)   Mutants
========================= =========== =========== =========== ===========
rob_bank                  PASS        +18.1       +17.1       30, 18
rob_tagger                PASS        +19.6       +16.6       26, 19
rob_tagger_eco            PASS        +19.6       +13.0       26, 19
rob_bank_eco              FAIL        passes      passes      -
rob_top                   FAIL        passes      passes      passes
========================= =========== =========== =========== ===========

Setup is the worst of modes at SS and hold the worst at FF. Mutants are those
caught of the 30 drawn and of the 20 in the control draw.

rob_bank_eco failed the electrical check alone among the checks that ended
before it was stopped at the session's end. Its macro clock buffers now pass,
but two buffers of gated clock trees see more than the revision's 90 ps::

    FAIL  electrical   7 of 13 items passed, 2125 s
            fail slew/func/SS: 2 pins over; worst clkbuf_2_0_0__07605_/A 0.109 ns (at most 0.09), clkbuf_2_3__f__07602_/A 0.09508 ns (at most 0.09)

rob_top failed the electrical check on two leaf buffers of one gated tree,
driven by one BUFx12 over six BUFx12f leaves. Its lock, design, bench,
coverage, mutants, equiv, rtl, gatesim, placement, lvs, parasitics, slack,
corners, crossings, drc, sdc, clocks, exceptions and grid passed; ir,
routing, levels and the rest had not ended when the session closed, so the
run gives no verdict. rob_bank_eco's coverage, power and rtl passed too::

    FAIL  electrical   11 of 13 items passed, 4570 s
            fail slew/func/SS: 2 pins over; worst clkbuf_leaf_3__15892_/A 0.1298 ns (at most 0.12), clkbuf_leaf_4__15892_/A 0.1247 ns (at most 0.12)

Both misses are clock trees built to the base's 120 ps, which the revision may
not touch afterwards. The next layout builds the trees of every level to the
revision's 90 ps with a margin, then runs the top and both revisions again.
rob_top_eco was not run. The runs of rob_bank_eco beside the top's were
stopped twice when free memory fell under 4 GB, so that the top's run would
not be the one that the kernel stops; a run of rob_bank_eco with the four
partition runs side by side was stopped by the kernel for memory.

Own checks on this build: flat timing (both revisions), check-eco,
check-layout, check-floorplan, check-partition-wiring, checks, scan and chain
trace of the revision, all refusal cases, check-power-sources after the
points were written again, check-revision-config, lock-check, and the
hand-off SDC of the bank and tagger in both revisions (24 files) with its
refusal cases pass. The top's hand-off SDC and check-cells-eco were not run
on this build.
