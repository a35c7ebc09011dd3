==========================================
top-2: X stage and queues beside the banks
==========================================

Run top-2 placed the plan's arrangement on top of top-1: each bank's X
stage (the fan-in of its ``lk_*`` pins) in an inclusive region of the
channel half beside the bank, and each client port's queue and response
register in an inclusive region of its slot of the edge strip
(``flow/scripts/top_regions.tcl`` at that time). Placed timing missed by a
whole period and repair buried the die in buffers::

  timing: wooler_tlb place wns -977.7 ps tns -855552.2 ps,
    u_fill/reply_valid[4] -> g_port[5].u_queue.head_data[16]/D
  Total  3552532  3056543  86.04%  265 / 143 / 941165

The worst path runs from the fill's reply_valid through the port's hold,
the arbiter of a bank in the far channel, the OR of the four grants into
the port's pop and back to the port's head register: about 600 um of wire
in one cycle, 1,866 ps of arrival with 40 buffers. Global route overflowed
by 453,945 already after global placement, before repair, because the
queues' heads and the X-stage muxes were split from the arbiters that
steer them.

The request crossbar therefore stays one cluster, which the placer puts in
the west channel. Only the response crossbar is placed by region in the
later runs. The plan's spread X stage needs one register stage in the
request crossbar to break the grant and pop loop, which the plan allows.
