The revision's limits in its sign-off configurations
====================================================

The next stepping's rules are a hold uncertainty of 10 ps on every clock and
a transition limit of 90 ps on data nets. They stand in
``eco/next_stepping.sdc``, which each revision configuration reads last in
both modes. This record tries to state them in the revision configurations
themselves, so that the sign-off command's sdc check would hold the
revision's constraints to them.

What was tried
--------------

Each entry was tried on ``signoff/rob_bank_eco.toml`` at commit 952ee9d (the
layouts of that commit, built from an empty build folder).

1. ``max_slew_ns = 0.090`` under ``[timing]``: ``signoff validate`` refuses
   it::

       SIGNOFF ERROR: signoff/rob_bank_eco.toml: timing.max_slew_ns is already set, to another value, by an included file

   The locked limits file sets 0.120, and an included file's value may not
   be set again.

2. A ``[[timing.clock]]`` entry with ``name = "*"`` and
   ``uncertainty_ns = [0.010, 0.025]``: ``signoff validate`` accepts it. To
   see whether it binds, the sdc check was run by an early run on the bank's
   placed layout (``--early build/bank/pnr/2_place.def``, each with its own
   ``--out``), once with the configuration as it stands and once with a copy
   whose two modes read the level's own SDC alone, without the next
   stepping's. Both passed all 23 items of the sdc check, the copy's
   ``uncertainty/func`` and ``uncertainty/shift`` included ("holds at 3
   corners"). The locked limits file's clock entries come first, and the
   first entry that matches a clock binds, so the revision's entry binds
   nothing. It was taken out again. (A first attempt with whole runs of the
   sdc check alone was stopped by its own time-out of 20 minutes before it
   reported; it is not counted.)

Result
------

The command takes neither rule from a revision configuration. Each revision
configuration says so in a comment, and the README lists it. The smallest
own check stands in: ``make check-revision-config`` reads the three revision
configurations and fails unless every mode reads ``eco/next_stepping.sdc``
last after the level's own SDC, and that file sets a hold uncertainty of at
least 10 ps on all clocks and a max transition of at most 90 ps on the
design, with no other line. Its refusal case
(``make check-revision-config-refuses``) drops the SDC from one mode, puts it
first in the other, and weakens both rules; the check names all five faults.
Both run in CI.

Weakness: the 90 ps limit is set on the whole design, clock nets too, which
is stricter than the rule; the check does not read which nets the electrical
check held to it.
