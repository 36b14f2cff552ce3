Run 38: a held route for the metal revisions (trial, not signed off)
===================================================================

The release's incremental route (runs 34 to 37) changes Metal4 and Metal5 on both metal revisions (30 and 8 shapes on the base's), because the detailed router moves untouched neighbours, the clock trunk among them. Run 38 tried the way that the sign-off tool's closing notes give for holding the upper metals: route only the changed nets, with every other net held as special wiring in a scratch session read from the DEF, and splice their wiring back. Every trial ran on run 36's databases, whose DEFs of the base and revision B equal run 37's byte for byte, in the working checkout beside the release run and after it.

Method
------

``M1_ROUTE=held`` selects it in ``flow/m1/eco.tcl`` (``incremental`` stays the default and the signed-off method). After the edits the ECO destroys the touched nets' wires and writes a DEF; each round is a scratch session (``flow/m1/held_route.tcl``) that reads that DEF, turns every other net into special wiring with its own shapes, routes the listed nets on Metal1 to Metal3 for eight router iterations, and writes its DEF and the router's violations. A held neighbour in a violation whose own wiring lies on Metal1 to Metal3 alone (27,028 of 33,898 nets, clock nets and nets with a non-default rule excepted) is freed and routed in the next round. When a round is clean, ``flow/m1/splice.tcl`` writes the routed nets' wiring into the database with odb's wire encoder; the ECO stops with an error when a round leaves violations and frees no neighbour.

``make check-splice`` replays all 33,942 routed nets of the base's database from its own DEF and compares the DEF written afterwards: equal byte for byte. ``make check-splice-bad`` moves one point of that DEF by 480 nm and the check fails, as it must.

Trials, in order
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause
   * - a. Touched nets only, signal layers Metal2 to Metal3
     - 8 violations (Metal2 shorts and spacing) through 32 router iterations; stopped
     - each pairs a touched net with a held neighbour at a pin: the new wires need a track that a neighbour holds
   * - b. As a, with Metal1 also open
     - the same 8 violations after 8 iterations
     - as a
   * - c. Neighbours freed by rounds
     - rounds of 73, 78 and 80 nets; 8, 2 and 0 violations; 7 neighbours freed, 0 antenna violations; 3 rounds of 12 to 14 minutes at 4 threads
     - converged in the scratch session
   * - c. Sign-off of c's database (``goulburn_fmt_m1``'s configuration with Via3 to Metal5 added to ``layers``)
     - SIGNOFF FAIL: routing (7 Metal2 spacing faults and 1 Metal3 short), drc (7 of M2.b), lvs (the short ``next_index[1]`` to ``net2486``), frozen (7 Via3 and Metal4 and 5 Via4 and Metal5 shapes gone); 27 other checks passed
     - odb's wire path iterator leaves out RECT patches, so 63,351 patch shapes of the held nets were missing in the scratch session; the short lies in ``net2486``'s Metal3 patch at (1303.11 to 1303.68, 220.40 to 220.60) um. The shapes gone above Metal3 are the touched nets' own: ``desc_flags[8]``, ``next_index[0]``, ``next_index[1]`` and ``req_addr[7]`` (sources that gain a load) and ``net2679``, ``rsp_rdata[9]`` and ``u_frame_packer.header_next[25]`` (old D nets), whose old wiring used Metal4 or Metal5 and was rerouted on Metal1 to Metal3
   * - d. As c, with those 7 nets' old wiring kept as regular wiring in the scratch session
     - 41 violations after 8 iterations, 18 of them on Metal4 and Metal5, with 19 held neighbours on the upper metals among them
     - the router reroutes kept regular wiring as well, so keeping it this way holds nothing
   * - e. As c, with the RECT patches read from each held net's DEF text
     - base: rounds of 73, 77 and 79 nets; 7, 4 and 2 violations; 6 neighbours freed; stopped with an error after round 3. Revision B: the same three rounds and the same two violations
     - a Metal1 spacing fault inside ``m1_eco_valid`` at (1107.22, 566.24) um, and the clock net ``clk_gated_782_clk`` (on Metal4 and up, so not freed) against the tie net ``spare_r3_c04_tie_2`` on Metal2 at (1099.88, 568.90) um
   * - f. Incremental route with the reworked ``flow/m1/eco.tcl`` (``M1_ROUTE=incremental``, 8 threads)
     - DEF of the final database equal to run 37's ``goulburn_fmt_m1`` byte for byte
     - the default path is unchanged

.. code-block:: text

   held_route.tcl: 33898 nets held as special wiring, 566147 shapes (63351 RECT patches); 73 nets to route
   held_route.tcl: 27028 held nets lie on Metal1 to Metal3 alone
   m1 eco.tcl: held route, round 1, 7 violations, 4 neighbours to free
   m1 eco.tcl: held route, round 2, 4 violations, 2 neighbours to free
   held_route.tcl: 1 neighbours on the upper metals in violations: clk_gated_782_clk
   m1 eco.tcl: held route, round 3, 2 violations, 0 neighbours to free
   Error: eco.tcl, 442 m1 eco.tcl: the held route left 2 violations after round 3

Outcome
-------

No trial held Metal4 and Metal5. With the touched nets rerouted whole, seven of them lose their own upper-metal shapes, so even a clean held route would change the Via3, Metal4, Via4 and Metal5 masks, though by 12 shapes against the incremental route's 38 and with no untouched net moved above Metal3. Holding those masks needs the touched nets' old wiring kept and only the new branch routed, with the cut registers' D stubs taken off on Metal1 to Metal3 alone (wire surgery by odb's wire graph), and a way past the clock net at the ``valid`` mux's tie. That was not tried. Together with the incremental route, three different methods (incremental, held with the touched nets rerouted, held with their wiring kept) missed the aim of a change on Metal1 to Metal3 alone; the metal revisions' ``[frozen] layers`` still hold TopVia1 and TopMetal1, which every method held.
