Run T4: first clock tree of the top
===================================

Run T4 built the top's clock trees for the first time, with ``make top-cts``
on four threads in a build folder of its own. The top was synthesized, floorplanned
and placed again on the views that ``make port-views`` wrote from the routed
partition of run B2. Commit 0421ee9 holds the scripts of the second attempt,
with the fixes that this record describes. The tree step moves the core clock mux under
``core_clk``, takes the sixteen bank clock pins and the four partition
``core_clk`` pins off the root net, lets the tree builder balance the top's own
registers, and then hangs the banks and the partitions on branches of their own
(see the clocking section of the specification).

The first attempt stopped in hold repair on the built tree::

    [INFO RSZ-0046] Found 1174 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -378.364 | -359458.438 | u_port3/pcs_data[3]
    [INFO RSZ-0032] Inserted 11630 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Almost every failing endpoint was a PCS input pin of a partition. Two causes
added up there.

The PCS budget counts from the clock's arrival at the port registers, which
stand inside the partitions. The top's constraints take that arrival from
``at_mean_arrival``, which leaves hardened blocks out, so ``prt_clkN`` has no
register at the top and the PCS delays count from the clock edge at the die
pin. The partition's view asks for the data 105.6 ps after the clock reaches its
``prt_clk`` pin (``pcs_data[3]`` at FF), because the pin's own tree lies inside
the view's hold arc. Every PCS input was therefore held back by the whole port
clock latency.

The port clock itself was slow. The clock mux of each port stands in the gap
beside its partition, about 65 um from the die pin and from the partition's pin,
and synthesis had chosen ``AO21x1_ASAP7_75t_R`` for it. The tree report gave::

    clock_tree: prt_clk0 slow: 1 sinks, insertion 270.8 to 270.8 ps
    clock_tree: prt_clk0 fast: 1 sinks, insertion 131.7 to 131.7 ps

With the partition's own 199.1 ps at SS that is 470 ps from the die pin, over
the 350 ps that the specification allows.

The flow now times the PCS inputs from each partition's ``prt_clk`` pin plus the
partition's own latency from its view (the earliest at FF for hold, the latest
at SS for setup), which is what the budget means. The committed constraints are
unchanged, so the sign-off command still counts from the die pin. The port
clock muxes and the core clock mux take ``AO21x2_ASAP7_75t_SL``. A second
attempt on the same placement then passed the tree step.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - Hold endpoints below the 10 ps margin
     - 1,174
     - 344
   * - Hold buffers added
     - 11,630, stopped
     - 539
   * - ``prt_clk0`` at the partition's pin, SS / FF (ps)
     - 270.8 / 131.7
     - 142.2 / 89.0
   * - ``prt_clk0`` to the partition's latest register, SS (ps)
     - 469.9
     - 341.3
   * - Worst ``core_clk`` setup slack, SS (ps)
     - not reached
     - +29.5
   * - Worst setup slack, SS (ps)
     - not reached
     - -212.6, credit bounds

The worst ``core_clk`` path of the second attempt still ran from a lane's E1
register to the address of the farthest bank of link 0
(``u_qp_checker0.g_lane[1].u_lane.e1_entry[2]`` to ``g_bank[0]``
``addr_in[6]``). In that check the bank's early clock arrived 98.6 ps before the
register's late one at SS, and the path met timing with 29.5 ps to spare. The placement was therefore left as it was.

The only setup misses were the 70 credit exchange pins between paired
partitions. Their bound gives the top's wire 341 ps, and the wire took 60 to
75 ps, but the partition's view puts 391 to 398 ps from ``prt_clk`` to
``fc_out_vl`` and 88.1 ps of setup at ``fc_in_vl``. The view's arcs count the
partition's clock latency, which the bound's budget of 300 ps on each side does
not. These misses stay open for the constraints and the partition (see the
pending list).

Two changes followed for the next run. A bank branch may tap only register tree
nets near its pair, or the end of the trunk pad, so that its clock path shares
more of the registers' own and picks up less on-chip variation. The tolerance of
the branch search went from 3 to 5 ps, because legalizing the branch buffers
moves an arrival by about that much.

Not judged in this run: routing, the extracted figures and the sign-off command.
The figures are from the flow's timer with estimated placement parasitics.
