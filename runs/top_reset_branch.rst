Top level: the partitions' reset branch
=======================================

Runs t16 to t19 on the partition of run p11, each built from the top's synthesized netlist of
release 1.0 with four flow threads, judged by ``signoff run signoff/ornans_rle.toml --only
slack,electrical`` and by flat timing, the level check and the port budget check on that run's
outputs.

Cause
-----

In run t14 the partitions' ``rst_n`` pins hung on the far end of a daisy chain of large buffers
behind the reset synchronizer's bypass mux. Each buffer drove the next and a few of the top's own
reset pins. We traced the chain through the stage databases: it is already there after global
placement (18 buffers to ``u_part3/rst_n``), where the timing-driven placement's repair built it,
and the placement's repair of slew and load lengthened it to 24. In flat timing, mode shift,
``rst_n`` reached the clears of ``u_part3`` with +0.025 ns to spare, and the flow's own
constraints missed the test mode's bypass by 1.06 ns.

A placement with its timing-driven repair kept out of the netlist (a trial in the flow's settings,
not numbered) gave the same picture: the repair of slew and load then strung a chain of 16
``load_slew`` buffers to ``u_part3/rst_n``.

Fix
---

``flow/scripts/reset_branch.tcl`` runs first behind the clock tree. It moves the four ``rst_n``
pins onto the mux's own net, gives them one buffer (``RESET_BRANCH_PINS``, ``RESET_BRANCH_CELL``),
and takes out the chain's buffers that are left without a load. ``rst_n`` is no longer among the
``RESET_PINS`` that the bus repeaters leave alone, so the branch gets its repeaters by wire length
like a bus. The top's own reset pins keep the chain.

Run t16 rebuilt the whole reset net after global placement instead. Its branch was short, but the
new placement gave a different clock tree (559 balance cells against 204), and the level check and
the port budgets on the south records failed. Building the branch behind the tree keeps t14's
placement and tree. Run t17 did that and the branch came out six buffers deep, but the latest top
flop arrived 0.386 ns off the mean clock arrival at the slow corner. Its clock passed a
``sg13g2_buf_2`` trunk driver with a 0.45 ns edge at extraction and then two balance cells, added
because the trial route had shown the leaf early. The balance makes every tree driver with an edge
over ``CLOCK_DRIVER_EDGE`` larger before it measures. At 0.2 ns (t18) the latest flop was still
0.327 ns off, and at 0.15 ns (t19) 0.214 ns, with 45 drivers made larger and 380 balance cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off setup / hold (ns)
     - Flat func setup / hold (ns)
     - Flat shift setup (ns)
     - Latest top flop off the mean, slow (ns)
     - Port budgets
   * - t14
     - release 1.0
     - +1.039 / +0.057
     - +0.981 / +0.057
     - +0.025
     - +0.285
     - PASS
   * - t16
     - reset net rebuilt after placement
     - +0.769 / +0.058
     - +0.769 / +0.047
     - +1.240
     - +0.362 (FAIL)
     - FAIL (hold, record levels)
   * - t17
     - branch behind the tree, driver edge 0.3 ns
     - +0.978 / +0.027
     - +0.981 / +0.027
     - +1.011
     - +0.386 (FAIL)
     - PASS
   * - t18
     - driver edge 0.2 ns
     - +0.861 / +0.079
     - +0.981 / +0.075
     - +0.931
     - +0.327 (FAIL)
     - FAIL (hold, record levels)
   * - t19
     - driver edge 0.15 ns
     - +0.827 / +0.038
     - +0.827 / +0.042
     - +1.305
     - +0.214
     - PASS

In t19 ``make bus-plan`` also passed (17 buses), and the flow's own constraints end at -0.01 ns
(worst) and -0.06 ns (total), against -1.06 and -2.03 ns in t14. These are trial figures from
``--only`` runs. The whole sign-off of the change is clean run c3 (``runs/clean_signoff.rst``).
