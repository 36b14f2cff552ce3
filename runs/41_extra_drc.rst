Run 41: the kit's extra DRC rule sets on release 1.3's base
===========================================================

The base's own sign-off leaves the kit's extra rule sets out, because the block has over 10,000 cells and ``goulburn_fmt.common.toml`` sets ``extra_rules = false``. They had never run to the end on any layout of the block: in the first full sign-off two of them were still running after 75 minutes (``runs/signoff_first.rst``). Run 41 runs them once, with the main deck, on run 37's final GDS and database of the base, in a configuration of their own:

.. code-block:: text

   signoff run signoff/goulburn_fmt_extra_drc.toml -D flow=<run 37's work area> -D variant=base --only drc -j 2 --out <own folder>

``signoff/goulburn_fmt_extra_drc.toml`` includes the base's locked limits and sets ``[decks] extra_rules = true`` and ``patience = 8``. It cannot include ``goulburn_fmt.common.toml``, whose ``extra_rules = false`` it would contradict, so it names the SRAM macro itself. ``make extra-drc`` runs it on the work area of the checkout, and ``EXTRA_DRC_VARIANT=g128`` judges the 128 MHz grade. The run was started at the lowest CPU priority, beside other work.

Run
---

signoff 1.6d first holds the GDS to the database (4 minutes here), then runs the main deck in three tiled parts one after another, and the extra rule sets beside them as one flat run of the kit's ``sg13g2_maximal.drc`` at one thread. That run writes no log, so the extra rule sets have one time between them and no progress can be read while it runs. With ``-j 2`` the tiled parts ran at two threads each beside it.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule tables
     - Started (minutes from the start)
     - Time
     - Markers
   * - main, wells
     - nwell, nbulay
     - 5
     - 473 s
     - 0
   * - main, front end
     - activ, activfiller, cont, contbar, gatpoly, gatpolyfiller, latchup, npnsubstratetie, psd, pwellblock, schottkydiode, thickgateox
     - 13
     - 589 s
     - 0
   * - main, back end
     - main
     - 23
     - 570 s
     - 0
   * - extra rule sets
     - ``sg13g2_maximal.drc``, flat
     - 5
     - still running after 115 minutes
     - not yet written

.. code-block:: text

   KLayout DRC run for tables 'nwell nbulay' completed in 473.41 seconds
   KLayout DRC run for tables 'activ activfiller cont contbar gatpoly gatpolyfiller latchup npnsubstratetie psd pwellblock schottkydiode thickgateox' completed in 588.65 seconds
   KLayout DRC run for tables 'main' completed in 569.96 seconds

The main deck's reports hold no marker, as in run 37.

Open
----

The first attempt ended without a result after about two hours, when the session that had started it stopped, and its flat run of the extra rule sets wrote no report. Both runs were then started again at the lowest priority with one thread (``EXTRA_DRC_CORES=1``): on run 37's base at 04:29 and on the 128 MHz grade's final GDS (the database of run 43's second ECO round) at 05:21. At 07:14 their KLayout processes had used 155 and 112 minutes of CPU and neither had ended, so the extra rule sets still have no time and no markers on any layout. The main deck runs after the extra run at one thread, so it has not run again either. The density rules were not run (``decks.density`` is off), because the block carries no metal fill.
