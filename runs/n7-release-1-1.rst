N7: registered ready, repeatable top placement and make signoff R10
===================================================================

Runs E1, D1 to D4 and R10 (with B8, S30, S32 and T39), on a new machine of the same kind (AMD EPYC, 15 cores, 47 GB) with an empty cache. Every stage ran at its pinned thread count: the partition's at 8, the top's heavy stages at 12 and its global placement at one. A rebuild of release 1.0 (commit 9edd5e3) ran beside E1 and R10's partition as the reference for D1 to D4, so their run times are longer than alone.

The ready leg into the partitions
---------------------------------

In every top build read, the worst setup path ran from an egress module's ``ready`` register in the north or south margin to a partition's ``out_tready``: +13.6 ps in T37, +0.9 ps in T38 and -19.7 ps in the rebuild of release 1.0 (``u_stream_egress0.ready`` to ``u_channel0/out_tready``). In that rebuild's path the ready register is clocked at 487 ps, its data reaches the pin at 821 ps through three leg repeaters of 55 to 69 ps, and the partition's view asks 264 ps of setup at ``out_tready``. Inside the partition ``out_tready`` reached the output FIFO's credit counter (an adder and two comparisons) and, through ``out_free``, the enables of all 15 store clock gates and the output register's clock gate. A clock gate is clocked about 140 ps before the partition's registers, which made these the longest paths from the pin (on the old RTL with a 400 ps budget, route repair read +2.0 ps to ``u_output_fifo.g_entry[14].u_gate.u_icg``).

The output FIFO now has a skid register beside its output register (commit b53516a). A beat moves out of the store or the input only while the skid register is empty, and the skid register takes the beat that arrives while the output stalls, so ``out_tready`` reaches only the two valid bits, the clock gates of the output and skid registers and the credit's ``left`` register, which frees a credit one cycle after its beat leaves. The latency stays 9 cycles and the throughput two bins a cycle. A review of the change (design review R21 to R23) found that the store then needs 14 entries, not 15 (commit 512ad26). The budget of ``out_tready`` rose from 310 to 400 ps, since the top's leg takes 334 to 340 ps. The MBIST-again case's lead (``tests/make_cases.py``) moved from 2 beats to 1, because the flush now ends one cycle later against the output beats.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (``signoff run --only design,bench,coverage,mutants``)
     - ``rochelle_channel``
     - ``rochelle_im``
   * - Bench
     - 15 of 15
     - 15 of 15
   * - Lines, branches
     - 100%, 100%
     - 99.8%, 98.9%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 30 of 30, 20 of 20
   * - Latency, throughput, MBIST cycles
     - 9, 2.000, 6,775
     - 9, 2.000, 6,775

The partition's survivors are those listed in the design review (clock gates' reset term, ``valid_4``, the collars' ``read_pending`` and ``test_active``), none in the output FIFO.

On R10's routed partition (B8) the slow view asks 71.5 ps of setup at ``out_tready``, where B7's asked 263.8 ps. The other inputs with a long path inside were read in the same views, and keep the pattern: ``rst_n`` (268.6 ps, B7 259.7), which reaches every clock gate's enable, and the stream inputs (``in_tuser`` 224.5 ps, ``in_tvalid`` 222.0 ps, ``in_tdata[17]`` 190.8 ps), which reach the ingest's issue logic. They were not changed, since the top's paths into them keep more slack than the ready leg had (T39 at global route: +3.8 ps at worst, on a path from a top input port into an ingress register, with no path into a partition among the failing ones after detailed routing). The partition's outputs are all registered.

Detailed placement that repeats
-------------------------------

T37 and T38 placed one global placement differently, and so did the rebuild of release 1.0. Runs D1 to D4 took the top of that rebuild (commit 9edd5e3) apart, each stage twice from one input database at 12 threads, with other runs on the machine:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Stage, twice from one input
     - Result
   * - D1
     - scan stitching from ``global_place.odb``
     - the same ``scan_stitch.odb`` both times and as the build's own (8cc6288c...)
   * - D2
     - detailed placement from ``scan_stitch.odb``
     - different databases (57446f14... and 6c4ab056...); the logs differ only in the mirroring, 5,117 and 5,114 cells
   * - D3
     - detailed placement to just before ``optimize_mirroring``, then ``optimize_mirroring`` in a new session at 12 and at 1 thread
     - the same database before the mirroring in both runs (b183b28e...), and 5,118 cells mirrored with one result in all four new sessions
   * - D4
     - the stage with the mirroring in a session of its own (commit 228c4be)
     - the same ``detail_place.odb`` both times (f8dfc525...), 5,118 cells mirrored

So the placer's mirroring reads state that the earlier legalizations in its session leave behind, and that state differs between runs; from the written database it flips the same cells every time. The stage now writes the legal placement and mirrors it in a new session. Two orderings by object handle, which follow memory addresses, were also replaced by orderings by name (scan stitching's removal of a disconnected output's tie and buffers, and the list of a port's registers in port register placement, commit 995d2d9); neither changed a database in D1.

Each stage of R10's top was then run a second time from R10's own input database at its pinned thread count, beside R10's later stages. Where the bytes differ, the cells (name, master, location and orientation), the nets, their order and the global route guides were compared:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Second run against R10's own
   * - Global placement
     - the same database (5064712d...), 293 s at one thread
   * - Scan stitching
     - the same database (d7e0e0ec...)
   * - Detailed placement
     - the same cells, orientations, nets and order; the files differ in 147 bytes
   * - Clock tree
     - 15 leg repeaters mirrored differently (R0 against MY), from ``optimize_mirroring`` after the legalization in the tree's session
   * - Global route
     - the same cells, nets and guides in the same order; the files differ in about 1,000 bytes
   * - Route repair, ECO
     - not run again, for time

The tree stage now leaves its mirroring to global routing, which mirrors in a session that starts from the database (commit a728b83, after 949cccf). Two runs of the tree stage with that change from R10's detailed placement wrote the same ``clock_tree.odb`` (0b46e534...), and two global routes from them the same cells, orientations, nets and guides. The partition's global route shows the same kind of difference: three runs from one ``clock_tree.odb`` (E1, R10 and a third) wrote three files with the same cells, nets and guides. What the differing bytes hold was not found; detailed routing reads the guides, which agree. A second build of one commit from start to end was not run, for time.

Partition stages and the shared re-routing code
-----------------------------------------------

The stages after the clock tree read the constraints once their parasitics are in (commit b53516a), as the sign-off and the top's ECO stage do: the tree stage after its placement estimate, global route after its global-route estimate, detailed route and route repair after the extracted parasitics. The port budgets then count from the register that the sign-off picks. Route repair and the ECO stage share their legalizing and re-routing code in ``flow/reroute.tcl``. Both were run on a copy of the rebuild's routed partition before R10: route repair one round (4 hold buffers, 27 nets routed again), then the ECO stage one round, both without error.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Partition
     - B7 (R9, commit a71ca4c)
     - B8 (R10, commit 949cccf)
   * - Global route, setup and hold
     - not recorded here
     - +8.2 ps, +7.7 ps at FF (414 s)
   * - Detailed route
     - 2,340 s beside T37
     - 4,712 s beside other runs, +22.6 ps, +6.4 ps at FF, no violation
   * - Route repair
     - one round, 4 hold buffers, +31.3 ps, +6.7 ps at FF
     - one round, 2 repair cells, 4 nets routed again, +22.6 ps, +6.3 ps at FF (1,245 s)
   * - Sign-off
     - S26: PASS, 28 checks, +33.7 ps, +7.3 ps, 114.2 mW
     - S30: PASS, 28 checks, +22.5 ps, +6.3 ps, 114.45 mW, port skew 27.6 ps, ir 0.63%
   * - Cells placed, flip-flops in chains, clock gates
     - 42,014, 4,721, 64
     - 42,138, 4,723, 64

B8's setup is the sign-off's own figure at the worst register, and its port budgets now count from the register that the sign-off picks in every stage after the tree. On the rebuild's routed partition of the old RTL with the new 400 ps budget of ``out_tready``, route repair read +2.0 ps into a store clock gate, which shows what the budget would have cost without the skid register.

Power budget of the partition
-----------------------------

The top's sign-off counted each copy of the partition at its own run's 114.2 mW, of which 100.3 mW were its 13 macros at the fakeregfile Liberty's power plus the locked figures. The top's configuration now states 45.9 mW for ``rochelle_channel`` under ``[power.macro_mw]``. ``flow/power_budget.py`` derives it from the partition's sign-off report and the IR script's logs of the same database: 114.21 - 100.33 + 12 x 1.6 + 0.8 = 33.87 mW, against 41.70 mW from the IR script at its own toggle rate; the larger plus 10%, rounded up (9edd5e3's partition). The partition's IR script fails when its power exceeds the budget in ``func`` or ``mbist`` (seen to fail with a budget of 30 mW: 41.70 and 32.10 mW). ``doc/budgets.rst`` gives the derivation.

The top's sign-off with the budget did not run in this session (R10 below), so the top's figure at 45.9 mW a copy is not measured yet.

S27 read VSS 2.36% and VDD 1.69% at the same node of ``u_channel2``. The grid of the top (the rebuild of 9edd5e3, whose grid is R10's) was read around that copy's centre: every crossing of two straps of one net has its via, with the same cut counts on both nets (V6 28 cuts, V7 147, V8 196 a via), so the vias are not the cause. The node lies on the VSS pin stripe nearest the copy's centre, and the VSS pin stripes of the north pair lie about 2.1 um from the nearest VSS M8 strap, while the VDD stripe beside them lies 0.087 um from a VDD M8 strap. A hand solve of each net's network within 30 um of the node (the pin stripes, M7 and M8 straps and every via, M9 held at the supply, the extraction rules' sheet resistances) gives 29.5 mohm for VSS and 15.5 mohm for VDD at ``u_channel2``, most of it in M6 and M7, and the reverse at the south pair, which stands 153.792 um lower, not a multiple of the 5.4 um pitch. That explains about half of the 4.7 mV difference; the rest was not traced. Moving the M7 straps' offset from 2.0 to 3.024 um and the M8 straps' from 4.0 to 2.32 um would bring the worst nodes of the two rails within 7% of each other by the same solve, and lower VSS at ``u_channel2`` by about 9.5 mohm. It has not been built, since it moves the top's M7 straps in the margins and the spine, which the router sees.

Macro paths
-----------

``make macro_paths`` times every macro pin of the routed partition with its extracted parasitics at SS in ``func`` and ``mbist``, and fails below the requirements' 45 ps. On 9edd5e3's partition both modes read +181.9 ps at ``u_sample_buffer.u_collar0`` ``wdata_in[12]`` (2,702 pins on 13 macros). It was seen to fail on a missing parasitics file and on a parasitics file whose capacitance unit was made ten times larger (-1,781.8 ps, 1,870 pins below 45 ps).

make signoff run R10
--------------------

R10 is ``make signoff`` in a new checkout of commit 949cccf with an empty build folder, started at 18:17 UTC. At 20:21, when its partition's views were written and its partition sign-off began, the script was stopped and its steps were run by hand at the same commit on the same build, side by side, to fit the session: the partition's sign-off as ``flow/signoff.sh`` runs it (``--record -j 8``), the top's build, and then the project's checks of the partition and the partition's release bars. The top's release bars are to run at commit 22e4402, which differs only in ``signoff/pending`` (the row ``rochelle_im:ir`` removed, since the sign-off fails a row with nothing under it).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Time (s)
     - Result
   * - Partition build (B8) and views
     - about 7,400
     - detailed route 4,712 s, route repair one round (1,245 s), views: ``out_tready`` setup 71.5 ps at SS (B7 263.8 ps)
   * - Partition sign-off (S30)
     - about 1,000
     - SIGNOFF PASS with 28 checks, setup +22.5 ps, hold +6.3 ps, power 114.45 mW, ir 0.63%, port skew 27.6 ps
   * - Partition release bars (S32)
     - 2,124
     - SIGNOFF PASS with 29 checks
   * - Scan shift, four-state (partition)
     - 39, 5, 20
     - pass: 8 chains; the RTL and the routed netlist
   * - Macro paths
     - 115
     - pass: +84.7 ps in ``func`` and ``mbist`` at ``u_sample_buffer.u_collar5`` ``wdata_in[7]``, 2,702 pins
   * - IR script (partition)
     - 438
     - pass: 0.78% (VDD) and 0.71% (VSS) in both modes; power 42.10 mW in ``func`` and 32.50 mW in ``mbist`` against the 45.9 mW budget
   * - Floorplan targets (partition)
     - 1,415
     - pass: 50.2% routed, SLVT 24.8% (10,447 of 42,138), chains of 590 to 591
   * - Top build (T39)
     - not finished
     - global placement 281 s, detailed placement 49 s, clock tree 323 s (-2.6 ps, hold +9.7 ps at FF), global route +3.8 ps and hold +6.7 ps at FF (293 s), detailed route -38.1 ps on 14 endpoints, hold +9.6 ps at FF, no router violation (5,025 s); route repair one round +8.5 ps at SS and hold +9.2 ps at FF (7 hold buffers, 121 nets routed again, no router violation, 1,654 s); the ECO stage was running when this record was written

Not run in R10, for time: the top's ECO and finish, its sign-off and release bars, scan shift and the four-state check of the top, MBIST on the routed netlists, flat timing, the top's targets and IR script, the power budget step and the hand-off views.

T39's worst paths after detailed routing run from ``u_channel2/mbist_ready`` into the MBIST controller (-38.1 ps), from ``u_stream_egress0.output_data[5]`` to ``cube0_tdata[5]`` (-23.2 ps) and inside the MBIST controller (-16.5 ps). No path into a partition's ``out_tready`` is among them. The routed wires of those nets follow their guides within 1% (``flow/route_detours.py``): ``mbist_ready[2]`` runs 122.3 um, 112.5 um of it on M7, and ``net7362`` 129.2 um, 125.1 um of it on M3. So the loss from global route is not a detour but the extracted delay of the planned routes, and a layer range for the long nets of the margins and the spine is the next thing to try. At global route, the worst path ran from ``range3_tdata[17]`` into ``u_stream_ingress3.skid_beat[63]`` (+3.8 ps), with a 106 ps hold buffer at the port and the ingress register clocked 57 ps ahead of the mean arrival that the port budget counts from.
