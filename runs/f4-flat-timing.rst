F4: flat timing of build N1 with the top's own port reference
==============================================================

``make flat_timing-MODE-CORNER`` ran in sta 3.1.0 for ``func``, ``mbist`` and ``shift`` at SS and FF, two sessions at a time, on the final databases of build N1: the routed partition of run B3 under each of the four copies with its own SPEF, and the top of run T19 (commit 8d3a97f, 181,379 cells). The script of F3 ran first and gave F3's figures again. Two faults of the script were then fixed, and every mode and corner ran again.

Port reference
--------------

The top's constraints count each port delay from the register nearest the mean clock arrival. In the flat run that mean was taken over both levels' registers, while the top's sign-off sees each partition as one block and counts only the top's own. The partitions' 18,884 registers are clocked earlier than the top's 1,763, so the flat run chose a register inside a partition and moved every top port by about 40 ps:

.. code-block:: text

   mean clock arrival   top registers   all registers   chosen reference
   SS                   487.3 ps        450.5 ps        u_channel0/u_detector.u_sort_high.g_layer[9].g_register.stage_values[27]
   FF                   317.7 ps        273.9 ps        u_channel3/u_output_fifo.g_entry[12].value[64]

All 421 hold misses at FF were paths from the top's input ports: 209 from ``doppler_in_data`` into ``u_doppler_stage1``, 193 from ``rangeC_tdata`` into the ingress skid registers, and 19 from other stream and scan inputs. None is real. The worst, ``doppler_in_data[88]``, took its input delay from a clock arrival of 255.3 ps, where the top's sign-off S9 takes 296.0 ps at ``u_stream_ingress2.output_beat[63]`` and finds +7.7 ps:

.. code-block:: text

                        255.3  255.3   clock network delay (propagated)
                          0.0  255.3 v input external delay
       1    1.0   16.9   43.8  300.4 v hold12578/Y (HB4xp67_ASAP7_75t_R)
                               314.6   data arrival time
                               347.6   data required time
                               -33.0   slack (VIOLATED)

The script now stops the clock at each copy's clock pin while the constraints are read. The reference is then ``u_stream_ingress2.output_beat[55]`` at SS and ``[63]`` at FF, as in S9, and the paths that lie wholly in the top give S9's slack to 0.1 ps: ``doppler_in_data[88]`` +7.7 ps, ``cube3_tvalid`` -2.4 ps, ``u_stream_egress2.ready`` -3.0 ps, ``u_mbist_controller.address[4]`` -5.9 ps. Hold at FF is now +6.4 ps, on the partition's own sorter paths (S8's figure). Of the output ports that missed setup at SS by 13 to 41 ps, only ``cube3_tvalid`` (-2.4 ps, as in S9) and three ``scan_out`` pins still miss.

Shift
-----

In ``shift``, ``scan_en`` holds the SE pin of every clock gate at 1, and sta then takes the gated clock for a constant:

.. code-block:: text

   u_stream_ingress2.g_output[3].u_output_gate.u_icg CLK GCLK constant SE=1

Only 1,251 of the 20,699 registers had a clock, so the ``shift`` runs of F1 to F3 passed without timing the rest. F3's hold miss in ``shift`` at FF (-4.8 ps, ``cube1_tready`` to ``u_stream_egress1.skid_valid``) was the port reference again, counted from 275.0 ps, a register chosen among the few that were clocked. The script now leaves the test pins of the 329 clock gates free in ``shift`` (``set_logic_dc``) and fails when a register has no clock. That path is now +16.2 ps, and every register is clocked.

Setup at SS
-----------

The 205 setup misses in ``func`` and ``mbist`` are real. The worst path of each group (flat slack, and the part that lies at the top, from the launching clock pin to the partition pin or from the pin to the capturing register):

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 10 48

   * - Group, endpoints
     - Slack
     - Worst pin
     - Top part
     - Top side of the path
   * - ``in_`` stream, north pair, 141
     - -113.4
     - ``u_channel2/in_tdata[18]``
     - 402 ps
     - Six placement cells at the register (117 ps), two leg repeaters, a BUFx2 wire buffer driving 19.9 fF into the pin at 106.7 ps of slew
   * - ``mbist_`` command bus, 8
     - -44.8
     - ``u_channel2/mbist_ecode[1]``
     - 514 ps
     - No leg repeaters. ``command_code[1]`` (SDFHx1) drives 15.1 fF at 197.9 ps, and a BUFx3 drives 27.6 fF at 140.4 ps
   * - ``scan_out``, 3
     - -38.6
     - ``scan_out[27]``
     - 528 ps
     - The partition's BUFx2 port buffer drives 34.9 fF (222.9 ps at the next pin), then five BUFx16f wire buffers with 29 to 59 ps of wire each, against 200 ps at the top's pin
   * - ``out_`` stream, south pair, 4
     - -51.3
     - ``u_channel1/out_tdata[49]``
     - 736 ps
     - Two leg repeaters, then a BUFx3 driving 29.4 fF (159.6 ps at the next pin) and four BUFx16f wire buffers
   * - ``out_tready``, south pair, 16
     - -33.0
     - ``u_channel0/out_tready``
     - 348 ps
     - Two BUFx3 at 119.0 ps of slew, then three leg repeaters. Inside, 13 cells to ``u_output_fifo.stored[3]``
   * - ``in_`` stream, south pair, 19
     - -9.3
     - ``u_channel0/in_tvalid``
     - 348 ps
     - A synthesis INVx2 drives the leg at 195.2 ps of slew into one repeater. Inside, the valid fans out to 66 loads through two placement buffers
   * - ``rst_n``, 3
     - -9.4
     - ``u_channel1/rst_n``
     - 290 ps
     - ``channel1_rst_n`` (SDFHx1) drives 12.5 fF at 166.4 ps, into clock gate enables inside

The other misses lie in the top and are the same in S9 (``u_mbist_controller``, the reset synchronizer to the egress registers and ``cube3_tvalid``, -5.9 to -0.7 ps), and one scan input (``scan_in[29]`` into ``u_channel3``, -13.9 ps).

The worst path, from ``u_stream_ingress2.output_beat[18]`` to ``u_channel2/u_ingest.pending_last_pair[4]``:

.. code-block:: text

                        525.5  525.5   clock network delay (propagated)
       2    3.4   54.2   77.7  603.2 ^ u_stream_ingress2.output_beat[18]/QN (SDFHx1_ASAP7_75t_L)
       1   16.3   33.3   23.9  721.3 v place6521/Y (BUFx6f_ASAP7_75t_L)
                  91.0   28.7  794.4 v leg_repeater_9077/A (BUFx12f_ASAP7_75t_SL)
       1   19.9   98.7   67.6  911.7 v wire13149/Y (BUFx2_ASAP7_75t_L)
                 106.7   15.6  927.3 v u_channel2/hold4471/A (HB4xp67_ASAP7_75t_R)
       1    0.6   33.1  136.9 1064.1 v u_channel2/hold4471/Y (HB4xp67_ASAP7_75t_R)
       1    0.7   33.3  105.1 1369.4 v u_channel2/hold4421/Y (HB4xp67_ASAP7_75t_R)
                              1408.6   data arrival time
                        453.0 1342.0   clock network delay (propagated)
                              1295.2   data required time
                              -113.4   slack (VIOLATED)

Three things in the layout add up to this miss. The leg itself takes 402 ps from the clock pin, and up to 580 ps on other bits (``in_tdata[42]``: seven placement cells, 177 ps, beside the register, then four BUFx4f leg repeaters of 62 ps and 23 ps of wire each), against 287 ps in the derivation of the partition's budgets. The launch is clocked late (525.5 ps) and the capture early (453.0 ps): the two registers differ by only 6.1 ps, but the partitions' clock branches leave the top's tree at the clock port, so no clock path is shared and the 5% derates open 66 ps between them. On average, the partitions' registers are also clocked 29 to 49 ps before the top's, because the top balances each partition's clock pin to the view's insertion delay, the midpoint of 201.0 and 342.8 ps at SS, whose longest path ends at a macro's clock pin, while the partition's registers average 231.0 ps. Last, the wire buffer's 106.7 ps edge costs the partition's input hold buffer 136.9 ps, against 103.9 ps at 15.2 ps on ``in_tdata[42]``. The view's setup arcs are single values (184.9 ps for a falling ``in_tdata[18]``), so S9 reads -47.7 ps on this pin, where the flat path needs 254.0 ps from the pin and misses by 113.4 ps.

Budgets
-------

Each copy's budget slack for every port group is in Port budgets, section Budgets in flat timing. The top misses most setup budgets at every copy, by up to 380.3 ps (``u_channel1``'s output stream), and hold budgets at FF on the south pair's status outputs (-34.6 ps) and ``u_channel2``'s output stream (-2.6 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Setup, F3 script
     - Hold, F3 script
     - Setup, F4
     - Hold, F4
   * - ``func``, ``mbist`` SS
     - -113.4 ps, 212 endpoints
     - +5.3 ps
     - -113.4 ps, 205 endpoints
     - +15.1 ps
   * - ``func``, ``mbist`` FF
     - +85.6 ps
     - -33.0 ps, 421 endpoints
     - +132.6 ps
     - +6.4 ps
   * - ``shift`` SS
     - +276.4 ps, 1,251 registers clocked
     - +36.2 ps
     - +276.4 ps
     - +15.1 ps
   * - ``shift`` FF
     - +339.5 ps, 1,251 registers clocked
     - -4.8 ps, 2 endpoints
     - +339.5 ps
     - +6.4 ps

Open and not run
----------------

Flat timing still fails: setup in ``func`` and ``mbist`` at SS, and the budgets in every mode. Nothing in the layout was changed, and no flow stage ran. The 36 ps by which the view's setup arc at ``in_tdata[18]`` falls short of the flat path, beyond the hold buffer's slew, was not read. The ``shift`` figures rest on the clock gates' test pins left free, which times their enables in both states. The top's sign-off shows gated clocks in ``shift``, and how it avoids the constant was not read. ``make flat_timing-placed`` was not run with the new script. Every figure rests on the macros' typical-only timing view and is an estimate.
