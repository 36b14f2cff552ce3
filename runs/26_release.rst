Release runs on run 26
======================

``signoff run --release`` ran on run 26's databases in its clone, at commit 4f29c4d (the shift SDC of 1b1f963 included): the base at 6 jobs, revision B at 8. Release bars leave nothing open, so the pending load misses fail here.

.. code-block:: text

   goulburn_fmt (base), 1,373 s:
   FAIL  electrical   capacitance/func and shift/slow_1p08V_125C: 2 pins over; worst hold8321/X 305.7 fF
                      (at most 300), u_reorder_mem.g_bank[5].u_sram.u_macro/A_DOUT[20] 65.28 fF (at most 64)
   PASS  slack        39 of 39 items passed
   PASS  drc          the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  record       excepted_endpoints: 15448, recorded as 15376 (within 0.02)
   SIGNOFF FAIL goulburn_fmt (not signed off): 27 passed; failed: electrical, record

   goulburn_fmt_revb, 1,037 s:
   FAIL  electrical   the same 2 pins at slow, func and shift
   SIGNOFF FAIL goulburn_fmt_revb (not signed off): 29 passed; failed: electrical

The base's record miss came from the shift SDC correction, which adds 72 excepted endpoints to what ``make signoff --record`` had written before it. ``runs/signoff.csv`` was renewed for slack, exceptions, constrained and sdc on the same database afterwards (``--only ... --record``), so it now holds 15,448. Neither revision passes the release bars; both are handed over as not signed off.
