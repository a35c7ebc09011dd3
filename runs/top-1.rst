=========================================
top-1: where the top's global route fails
=========================================

The top was placed on commit ``6edec92`` against the partitions' placement
abstracts (``make place-wooler_tlb``) and routed globally by the congestion
probe. Placed timing met (WNS +35 ps, on a bank scan path), but global
route ended with an overflow of 81,941 tracks and 17% of the die above
100%::

  M6   514593   205805   39.99%   6 / 0 / 24617
  M7  1021948   228601   22.37%   0 / 4 / 11803
  Total  3551159  1157033  32.58%  21 / 12 / 81941

The router named the tightest area (124.3, 75.2) to (126.5, 77.5) um, at
417% of what detailed routing can fill.

1. Method
=========

``flow/scripts/top_congestion.tcl`` repeats the global route with its
guides, and traces the fan-in of every bank's ``lk_*`` pins (the X stage)
and of every client response register (the response crossbar).
``flow/scripts/top_congestion_map.py`` counts the guides on each gcell edge
against the free tracks of each layer (partition obstructions and straps
taken off, the router's adjustment applied), which reproduces the router's
figure within 3% (84,333), draws the map per layer
(``build/pnr/wooler_tlb/congestion/congestion_map.png``) and names the
nets through the overflowing edges by source and sink. ``make
top-congestion`` runs both.

2. Findings
===========

The overflow per region and layer is shown below.

======================== ========== ========== ===== ========= ======
Region                   Layer      Demand     Use   Overflow  Share
======================== ========== ========== ===== ========= ======
over the fill            M6         75,453     102%  13,190    15.6%
north strip              M2, M4, M6 105,411    45%   21,686    25.7%
south strip              M2, M4, M6 94,887     40%   12,107    14.4%
west channel             M3, M5, M7 171,517    105%  15,410    18.3%
east channel             M3, M5, M7 162,427    99%   5,876     7.0%
over the banks           M2 to M7   116,322    13%   7,045     8.4%
======================== ========== ========== ===== ========= ======

Over the partitions the top has only the M6 bands and M7. M7 runs
vertically, so every signal that crosses the fill from east to west takes
an M6 band or an edge strip. The bands over the fill were full (102%),
while M7 over the banks was 11% used and over the fill 35%: M7 is open in
the views and takes the vertical runs, but it cannot carry a crossing.

The placer gathered the request side and the response side in one channel
each. Of the X-stage cells 2,939 of 3,735 stood in the west channel, with
the port queues' head registers (312 of 664 there, 154 in the channel
between banks 0 and 2); 2,503 of 4,584 response cells stood in the east
channel. The request words of ports 2, 3, 6 and 7 (288 bits) therefore
crossed the fill to the west, the lookup words of banks 1 and 3 (152 bits)
crossed back, the stage-A words of banks 0 and 2 (152 bits) crossed east,
and the responses of ports 0, 1, 4 and 5 (388 bits) crossed west again.
The fill's 768 reply bits leave its north and south edges and ran along
the strips to the east channel. The nets through overflowing edges were,
by count of edges, response to response cells (96,222), buffers of long
nets (89,648), X stage to X stage (63,445), the fill's reply_data
(23,593) and the client request inputs (12,715).

Pin access at the partition edges was not the limit: the bank and fill
pins on M4 and M5 lie on the top's tracks (the floorplan places every copy
on the 48 nm grid, the mirrored ones included), and the overflow beside the
edges follows the channel traffic, not the pins. The M6 bands of the
banks and of the fill agree to within 77 nm, a little over one track, so
a band is continuous from bank to fill to bank.

The placement abstract of the fill lacked the M6 obstruction between 92.2
and 105.5 um (its middle band ends at 92.2 and the next begins at 105.5),
which gave the top 13 um of M6 over the fill that the fill itself may use.
The routed view has it.

3. The X stage beside each bank
===============================

The plan puts each bank's X stage beside the bank. Placed so (run top-2,
``flow/scripts/top_regions.tcl`` with a region per bank and per port), the
request side missed timing by a whole period, WNS -977.7 ps::

  u_fill/reply_valid[4] -> g_port[5].u_queue.head_data[16]/D
  arrival 1866 ps, 48 cells of which 40 buffers

The loop from every port's queue through every bank's arbiter and back to
the queue's pop runs in one cycle (Q to X), so the four arbiters and the
eight queues must stand together. Spread over the die the wire alone took
about 1.4 ns. The cause is architectural: the request crossbar can only be
placed as one cluster, and a cluster on one side of the spine sends 440
request bits across it, where the plan's counts assume the X stage beside
its bank.

4. What followed
================

The response crossbar has no such loop: each port's select and output
register can stand anywhere between the banks and the port. The next runs
place it, bound the top's M6 and M7 margins to what through routes need,
and thin the top's own M7 in the channels. They are listed in the table of
runs.
