Run T5: global routing under the partitions
===========================================

Run T5 took the placed top of run T4 through the clock tree and global routing
with ``make top-route`` on four threads. The first global route did not converge.
Its congestion reports listed 20,000 overflowing global cells, the reports'
limit, nearly all of them over the partitions and below 116 um, such as::

    violation type: Horizontal congestion
        srcs: net:pcs3_data[129] net:net8111
        comment: capacity:0 usage:2 overflow:2
        bbox = (465.6900, 6.2700) - (466.2600, 6.8400) on Layer -

The nets were the PCS inputs. The stock flow puts a buffer on every input
port, and the PCS pins stand directly under their partitions, where no row
lies. The placer put those 1,124 buffers in the 10 um gaps between the
partitions, so each PCS input ran from its pin to a gap and back to the
partition's pin, under the partition through the 1 um margin or over it, where
the partition's abstract leaves no track. The run was stopped after 19 of its 30
extra iterations.

The tree step now removes the buffers between the PCS pins and the partitions,
so that each pin feeds the partition's own input buffer about 1 um above it. The
second attempt still overflowed the same way and was stopped after 9 extra
iterations. Hold repair on the built tree had put most of its 2,393 hold
buffers on the PCS nets, back in the same gaps, because the
flow's model of the PCS budget leaves them a few ps below the 10 ps repair
margin at FF (+1.2 ps for ``pcs0_data[37]``). The PCS nets are now marked
do-not-touch, since the partition meets hold at its PCS pins against the same
budget and the top adds only 1 um of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
     - Third attempt
   * - Buffers on the PCS inputs
     - 1,124 port buffers
     - most of 2,393 hold buffers
     - none
   * - Hold buffers added on the built tree
     - 498
     - 2,393
     - 238
   * - Global routing
     - overflow, stopped
     - overflow, stopped
     - no overflow

The third attempt routed globally with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1314406        217101           16.52%             0 /  0 /  0
    M6              965564        180440           18.69%             0 /  0 /  0
    M7              970898          4694            0.48%             0 /  0 /  0
    Total          7507948        840168           11.19%             0 /  0 /  0

Note that the sign-off command times the PCS inputs from the clock edge at the
die pin and will report them as hold misses (see run T4). The do-not-touch nets
keep the top from hiding those misses under buffers it cannot place well.
