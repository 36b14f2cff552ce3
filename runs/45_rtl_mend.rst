Run 45: three RTL faults mended, shown by their runs and by the crossing check
==============================================================================

Three faults broke rules of the specification and the interface, and the RTL was mended of all three in one change, so that the block is laid out once. This record holds the function-level evidence. The layouts built from the mended RTL are runs 46 and 47.

Faults and mends
----------------

- **Resync on the half second's first frame.** ``fmt_epoch_ctrl`` stepped the seconds count at a resync by the late flag of the last epoch started. An edge on the first bank frame of epoch 37,500 displaces epoch 37,500, but the decision looked at 37,499 and kept the second. The controller now registers whether the resync fell on an epoch's first frame (``resync_first``) and keeps the late flag of the epoch after the last one started (``epoch_late_next``), loaded with the epoch like ``epoch_late``. Both are registers, so the decision still reaches the seconds count only through the increment's select.
- **Reused buffer tag.** Every take steps a buffer's 3-bit tag. Eight resyncs on consecutive bank frames gave the eighth restart the first abandoned epoch's tag 14 cycles after the first take, while that epoch's word 3 of channels 12 to 15 still waited in the corner turn's hold words. Those words passed the tag compare, were written into the restart's buffer and counted, so the buffer went FULL early and the restart lost its last words. A hold word whose buffer is no longer FILLING with its tag is now cleared at the next edge (``hold_live``). The last stale copy comes at most 4 cycles after the take (at 12 channels), and seven more takes need at least 13 cycles, so a stale word is gone long before its tag can come back.
- **Reset views in the bridge.** Each side's view of the other side's reset was ``fmt_sync`` with D tied high, cleared asynchronously by the other side's synchronized reset. It fed ``req_valid`` and through it the register file's D logic and clock-gate enables, and on the APB side the D logic of ``apb_pready`` and ``apb_pslverr``. A reset of the other side could therefore change them in a setup window and split an access. Each view is now a two-flop synchronizer of the other side's synchronized reset level, cleared only by its own reset. The views now lag an assertion by two or three cycles, which removed the old views' guard against a reset that cuts a handshake. Two flops restore it. The request rises a cycle after the holds load (``loaded``), and the acknowledge a ``clk`` cycle after the response holds load (``accepted``). A reset that cuts either load is asserted by the time the next edge would raise the handshake. A second reading then found that skew inside one domain's reset tree could still glitch the enables of unreset holds at a reset (``~accepted`` rising while ``request_seen`` fell, ``~loaded`` and ``~request`` rising while ``core_up`` fell). Two more flops, ``armed`` and ``idle``, repeat those terms in registers that the resets clear, so every term of ``req_valid`` and of the holds' enable falls at a reset (commit 5574696, the design review's B1 to B4).

Runs before and after
---------------------

The resync runs were made by ``model/gen_cases.py`` and run on the locked testbench, built with Verilator as ``scripts/bench_c12.sh`` builds it. "Before" is the RTL of commit 273f77c.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After the mend
   * - ``pps_half`` (16 channels, 12,490 cycles)
     - fail: ``frame 2 (must) beat 0: expected 0 00000000d0b8adcb, received 0 00000000d0b8adca``, and the ``SECONDS`` reads at cycles 3550 and 5190
     - pass
   * - ``tag_reuse`` (16 channels, 8,186 cycles)
     - fail: ``frame 10 (must) beat 378: expected 0 25efc166ddb66f93, received 0 177d5147ddb66f93``; beats 378, 403, 778 and 803 (beat 24 of stream A channels 14 and 15, stream B channels 14 and 15) carried the previous frame's word
     - pass
   * - ``tag_reuse_c12`` (12 channels, 8,106 cycles)
     - pass
     - pass

``tag_reuse_c12`` cannot fail on the old RTL. An edge needs a cycle with ``tim_pps`` low before it, so eight takes need 14 cycles at any channel count, and at 12 channels the 12 hold words leave within 12 cycles of their copy. With 6, 7, 9 and 16 edges ``tag_reuse`` also passed on the old RTL.

The bridge's fault cannot be shown by a two-state simulation. The crossing check now lists ``u_core_reset.held`` and ``u_apb_bridge.u_apb_reset.held`` as synchroniser crossings in place of a reset crossing whose reason allowed each reset to clear the other side's view. On the synthesized netlists (``make synth``, the synthesis database judged as the final one with ``-D flow=``):

.. code-block:: text

   273f77c, new entry:   FAIL  crossings    7 of 9 items passed
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_apb_bridge.u_apb_reset.held (apb_pclk)
                to u_apb_bridge.u_apb_seen.q (clk), u_core_reset.held (clk) to u_apb_bridge.u_core_seen.q (apb_pclk)
   273f77c, old entry:   PASS  crossings    9 of 9 items passed
   mended, new entry:    PASS  crossings    9 of 9 items passed

``signoff/goulburn_fmt.toml`` now holds three ``[[fault]]`` entries that put each fault back as a patch (``tests/cases/faults/``). The two resync faults are judged by ``make bench-faults`` on a fresh build, because the bench check does not run the extra bench, and the bridge's by the crossing check on a fresh synthesis. ``signoff run signoff/goulburn_fmt.toml --only crossings,faults`` on the working checkout ended ``PASS faults 3 of 3 items passed``.

Bench and APB timing
--------------------

``signoff run signoff/goulburn_fmt.toml --only lock,design,bench`` passed 16 of 16 items on the mended RTL, with the locked ``reset_bridge`` vectors that accept either outcome for the three reads of ``USER`` after a write that both resets race. ``make bench-c12``, ``make bench-faults`` and the six runs of ``make bench-random`` passed.

The two handshake flops lengthen an access. A bridge-only simulation (Icarus, ``clk`` at 8.333 ns, ``apb_pclk`` at 20 ns, six clock phases, 400 accesses each) measured:

.. list-table::
   :header-rows: 1

   * - Bridge
     - Access after a gap of 3 cycles
     - Access right after the previous one
   * - 1e9117d (views only)
     - 5 or 6 ``apb_pclk`` cycles
     - 6 to 8
   * - 7fa6523 and 5574696
     - 7
     - 9

Not checked
-----------

- No run places a reset assertion in the setup window of a handshake edge. The reasoning above is the only evidence that a cut load can no longer raise the request or the acknowledge.
