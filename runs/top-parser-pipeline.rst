Top parser pipeline
===================

The first placement of the top (top-place-1, commit 51b4054) missed the period
by 111.5 ps, with TNS -20.97 ns. Every failing path started at the ingest
FIFO's read pointer or storage, ran through the parser's header decode and
room check, and ended at queue registers beside the trajectory SRAMs, up to
about 200 um away.

Three changes took the paths apart without moving any edge that is visible at
the ports or in the plan's schedule:

- The parser decodes from a head register after the FIFO's read side instead
  of the read multiplexer. The register holds a 17th beat and is refilled in
  the cycle it is taken.
- The queue write requests leave the parser from registers. The fields are
  chosen by beat type alone, which keeps the room check off their path.
- Slot 0 has its own flop, checked against the slot counter by an assertion.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - before (51b4054)
     - -111.5
     - -20966.1
   * - head register
     - -6.1
     - -7.9
   * - and registered queue writes
     - -31.3
     - -31.3
   * - and the slot 0 flop (9fcc18e)
     - +22.0
     - 0

The middle step's only failing path is the spine launch register to lane 0's
operand register, which has no register by design and swings between about
-66 and +33 ps as the rest of the netlist moves. It is left to the placement
and buffering of the spine. The figures are the layout tool's estimate at
detailed placement, func mode at SS, with ideal clocks.
