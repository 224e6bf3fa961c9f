First synthesis and placement
=============================

Both levels were synthesized at SS and placed through scan stitch and detailed
placement from a clean checkout at commit 51b4054, with CLUSTERS = 4 and 8
threads.

Cluster count
-------------

The lane was synthesized at every allowed cluster count to set ``CLUSTERS``.

.. list-table::
   :header-rows: 1

   * - clusters
     - synthesized cells
   * - 3
     - 17,543
   * - 4
     - 23,085 (23,937 after the multiplier change)
   * - 5
     - 28,226
   * - 6
     - 34,720

Placement adds scan flops, repair buffers and taps, and the placed lane at four
clusters holds 25,189 cells, the nearest of the four to the estimate of 26,000.
Eight lanes and the top's 18,135 placed cells give about 220,000 cells against
the planned 222,000. We keep four clusters. Five would give about 30,000 placed
cells per lane and 258,000 in all.

Lane
----

The placed lane meets the period with 34 ps to spare. Its outline is 56.97 by
113.94 um, utilization is 56.8% at the floorplan and 65.9% after scan and
repair, and 4.4% of the cells are SLVT. The worst paths run inside the
multiply-accumulators::

    cluster[2].mac.product_first -> cluster[2].mac.sum_i[30]        +34 ps
    cluster[k].ring.gain_q       -> cluster[k].mac.iq_high[17]      +40 ps

The first version of the multiplier missed by 68 ps at synthesis. Splitting the
gain into radix-4 digits for the first stage brought it to the figures above.

Top
---

The top misses by 111.5 ps (TNS -20.97 ns). The worst paths run from the
ingest FIFO's read pointer through the parser's header decode and room check to
the queue registers beside each trajectory SRAM, up to about 200 um away::

    ingest.fifo.read_pointer -> queues.transfer_q        -111 ps
    ingest.fifo.read_pointer -> parser.room_q            -103 ps
    ingest.fifo.storage      -> queues.write_data_q       -85 ps

The fix is a pipeline register in the parser's path to the queues, which is
free because the parser has several cycles per beat. The spine launch register
to the farthest lane's operand register also missed (-121 ps) in an earlier
run. The plan allows no register there, so it is left to placement and
buffering of the spine.

Not run
-------

Hold, the shift mode, the FF corner and clock trees were not timed in these
runs.
