Window reach, ring status and the layouts made again
====================================================

Two RTL faults were mended together (commit dc9d74c), each with a bench run
that fails on the RTL before the mend, and every level was laid out again.

Causes and mends
----------------

- Window reach. B2 took the AHEAD decision against the window's head as it
  stood, and released the operand whenever the drain did not own the output.
  The head lags behind the run of parked tags that the drain has not released
  yet, so an arrival that the window would hold a few cycles later left
  AHEAD at once, and its slot was then empty when the head reached it: the
  window waited a whole TIMEOUT for a tag that the bank had released itself.
  B2 now holds an operand 16 or more tags ahead of the head while the head
  slot is parked (or, when the drain advances the head at that edge, the slot
  after it), and judges it again against the moved head.
- Ring status. The ring side reported ABORTED as soon as it sampled
  ``core_ready`` low before an acknowledge. A core reset shorter than the
  request's way through the core-side synchronizer ended before the core saw
  the request, so the core then performed a write that the ring had reported
  as aborted. The core now answers every request, in reset too, with the ok
  bit clear when it did not perform the access, and keeps an ok answer with
  its read data through a reset until the request falls. The ring's status
  follows that bit.

Bench runs
----------

The bench of commit 1c42e63 was built once more with the two RTL files of
7ceb2ae (the RTL before the mends) in place of the mended ones:

========================= ================================================ ==========
Run                       Before the mends                                 After
========================= ================================================ ==========
``+test=window_reach``    FAIL, 932 failed checks, first: descriptor 7     PASS
                          bucket 1e0 tag 20 released AHEAD, expected
                          ORDERED
``+test=ring``            FAIL, 35 failed checks, first: bank 0 write of   PASS
                          5000 with a core reset 8 clk cycles after the
                          header for 13 cycles: answered ABORTED, TIMEOUT
                          reads 5000
========================= ================================================ ==========

The reordered workloads of ``+test=reorder`` gave the same figures before
and after the mends (none of them released AHEAD before either). They are a
listed miss against four in and four out per cycle (the plan, section
Results):

::

    FIGURE reorder_descriptors_per_kcycle 3574
    FIGURE reorder_blocks64_per_kcycle 2978
    FIGURE reorder_all_swapped_per_kcycle 2768
    FIGURE reorder_all_swapped_4buckets_per_kcycle 2869
    FIGURE reorder_half_swapped_4buckets_per_kcycle 3299
    FIGURE reorder_random16_per_kcycle 2780
    FIGURE reorder_random16_4buckets_per_kcycle 2856
    FIGURE ring_latency_performed_cycles 13
    FIGURE ring_latency_core_in_reset_cycles 10

The sign-off command allows 12 bench runs at a level and refuses a bench that
reads internal nets, so ``ring_abort`` runs inside ``+test=ring``,
``reorder_rate`` inside ``+test=reorder``, and ``window_reach`` judges the
banks from the ports and registers only.

The top's layout
----------------

The new bank is a little wider, and each bank origin was rounded up to the
supply pitch. The channels between banks grew from 11.5 to 16.4 um, and the
egress strip east of the banks lost about 9 um: the egress region was 85 to
92% full. Timing-driven placement then drew the egress output registers up to
250 um along the strip toward the release stages, behind nine buffers on
each ``enq_desc`` port path. The banks now stand a whole number of supply
pitches apart with the channel rounded down (11.2 um), and the strip has its
planned width (27% full).

The route stage's hold repair, with the constraints read before extraction,
padded the ``tag_rsp_*`` ports by up to 140 ps (three HB cells). The repair
stage, which reads the ports' reference on extracted wires, saw +66.6 ps of
hold there and kept them, since cells on paths from a partition were never
taken off, and flat timing then read -12.5 ps of setup on
``tag_rsp_bucket[1]``. A delay cell on a path from a partition now comes off
when its hold keeps 35 ps above margin and reserve (the top's
``eco_partition_hold_allowance``, against the 30 to 35 ps by which flat
timing reads such paths worse), and the ``tag_rsp_*`` ports take their port
delay cell only with 40 ps of setup to spare (34 of 100 did).

======================= ============= ============= =============
Top, flow timing at SS  before        floorplan     repair stage
                                      mended        mended too
======================= ============= ============= =============
after the tree          -117.2 ps     +0.1 ps       +0.1 ps
after detailed routing  -88.2 ps      +1.5 ps       +1.5 ps
repair stage            -87.0 ps      -20.6 ps      +11.2 ps
flat setup, SS          -             -12.5 ps      +9.6 ps
flat hold, FF           -             +12.0 ps      +12.0 ps
======================= ============= ============= =============

Sign-off of the build of 1c42e63
--------------------------------

rob_tagger printed SIGNOFF PASS (28 passed, ``--record``). rob_bank failed
the rtl check alone::

    FAIL  rtl          4 of 6 items passed, 2735 s
            fail registers: 179 of 6856 registers' next states differ from the RTL: b2_pending_hit_q, ...
            fail macros: 48 of 1460 macro inputs differ from the RTL: g_expected[1].u_expected.u_macro/wdata_in[0], ...
            note: 144 registers of the RTL have no partner: g_expected[1].u_write_buffer.entry_value[2][46], ...
            note: 144 registers of the final netlist have no partner: g_expected[1].u_write_buffer.entry_value[0][0][0], ...

Synthesis names the write buffer's registers by entry, field and bit, the
command's reading of the RTL by entry and bit of the 48-bit word, and the
command paired those of one expected-tag buffer (g_expected[0]) and not the
other's. The equivalence checker proved the same synthesized netlist equal
to the RTL (``make equiv-rob_bank``: EQUIVALENT, registers free), and the
bench passed on the netlist (gatesim).

A build with the buffer's fields declared packed (46d2e01) gave both sides
one naming. Its bank run paired every register and still failed::

    FAIL  rtl          4 of 6 items passed, 1832 s
            fail registers: 323 of 6998 registers' next states differ from the RTL: b2_pending_hit_q, ...
            fail macros: 120 of 1460 macro inputs differ from the RTL: g_expected[1].u_expected.u_macro/waddr_in[0], ...

and its top missed flat hold at FF by 0.8 ps on ``enq_desc[138]`` with
flat setup +0.2 ps (-7.4 ps hold in the revision), so the change was taken
back (ae65cf4). The bank's rtl items stand in signoff/pending with the cause
not traced. Its tagger printed SIGNOFF PASS too.

Left open
---------

- rob_bank: the rtl check (above), otherwise every check passed (setup
  +14.4 ps, hold +17.2 ps, the record of runs/signoff.csv).
- rob_tagger_eco printed SIGNOFF PASS (29 passed, setup +25.6 ps, hold
  +12.5 ps with 10 ps of uncertainty). rob_bank_eco failed the revision's
  transition limit on one clock buffer ahead of the register files, before
  its rtl check had run::

      FAIL  electrical   11 of 13 items passed, 1640 s
              fail slew/func/SS: 1 pins over; worst macro_clock_buffer_6/Y 0.1075 ns (at most 0.09)

  The revision's repair does not touch the clock tree, so that buffer keeps
  the base layout's 107.5 ps. That run was stopped when the session ended.
- rob_top and rob_top_eco have not been run on this RTL. The top's own
  checks on this build pass (flat timing, the cell mix, scan on the final
  layouts of both revisions, the floorplan, layout and wiring checks and
  their refusal cases), and its bench, coverage and mutants passed
  (``make signoff-function-rob_top``, 5 passed).
- The tagger's mutant run leaves two ring-node survivors: ``core_ok`` stuck
  at 1 (the tagger has no writable register, and a read answered OK after a
  reset returns the value that the last read left) and
  ``acknowledge_sync`` stuck at 0 in the wait for the previous handshake. No
  bench case was added for them.
- The Murphi models still release an arrival 16 or more tags ahead of its
  window's head as AHEAD at once.
