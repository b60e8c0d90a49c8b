Run 06: release 1.0
===================

The release runs were made on the clean checkout of run 05, brought to
commit eac39bf, one after the other (a first ECO release run beside the base
one was killed by the system for memory, with two DRC runs of the extra
rules going on, and was started again alone), whose changes since e10a5bc are the run records of run 05,
the layout picture and a fix of the path excerpt script, none of which the
build reads. The databases of run 05 were used as built, and
``runs/signoff.csv`` held the figures that run 05 recorded.

::

   signoff run signoff/ici.toml --release --out build/signoff/release
   SIGNOFF PASS ici: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/ici_eco.toml --release --out build/eco/signoff_release
   SIGNOFF PASS ici_eco: 31 passed; not applicable: rebuilt, levels, faults

At a release the extra bench run ``+test=symbols`` does not count for
mutants and coverage, so both stand on the bench's own runs. They hold on
both revisions.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - mutants caught, all
     - 28 of 30 (93.3%, at least 85%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 19 of 20 (95%, at least 70%)
     - 19 of 20 (95%)
   * - lines, branches covered
     - 99.86%, 99.65%
     - 99.86%, 99.66%
   * - record check against run 05
     - 17 of 17 figures within their bounds
     - 20 of 20

The three survivors are the same on both revisions. ``u_subtract.running``
held at 1 keeps two clock gates open after a write-back, which changes only
power: the bench's nine runs give identical port values, cycle by cycle,
with and without it. Bit 1 of the STATUS bit 5 reduction needs a macro that
fails its memory test, and the bench may not reach inside the design to
inject one. Bit 12 of the SYMBOLS counter needs 4,097 symbols, about
7 million cycles, which the extra bench run covers outside a release.

Reproduction. Run 05 was itself ``make signoff`` on a clean checkout, and
its figures equal those of the working run in the development checkout that
came before it (setup +1.8098 ns, hold +0.049032 ns, 51,294 synthesized and
62,539 placed cells, 21.818 mW, for the base). The release runs' record
check compares every recorded figure with run 05 again. The GDS of both
revisions equals that of the working run in every byte but the timestamps
of its library and structure records, which is why the separate run with
the kit's extra DRC rules (``runs/05_closure.rst``) counts for this
release.
