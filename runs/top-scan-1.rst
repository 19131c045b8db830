top-scan-1: scan chains through the slices
==========================================

The top now has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain c runs from
``scan_in[c]`` through a segment of the top's flops, enters slice c/2 at its ``scan_in[c%2]``, runs
through that slice chain, and leaves from the slice's ``scan_out[c%2]`` to ``scan_out[c]``. Two hooks of
the layout flow build them, as in the slice:

* The slice's ``scan_insert.tcl`` runs after the floorplan and replaces every top flop with its mux-D
  twin (3,013 flops).
* ``flow/xcor_top/scan_stitch.tcl`` runs after the first global placement. It traces each flop's clock
  back to the root mux (``clk_core``) or to the ``clk_smp`` gate, splits the flops into eight segments
  from west to east, and writes the chain list to ``scan_chains.txt`` in the flow's results.

Each segment runs south through its ``clk_core`` flops and back north through its ``clk_smp`` flops,
so it changes tree at most once and ends near the slices' scan pins on the north edge. Segments 6 and 7
take the east region's framer flops and lead into the eastmost slice.

=====  ==========  =========  =========  ==============  ============
Chain  Top flops   clk_core   clk_smp    Slice chain     Total flops
=====  ==========  =========  =========  ==============  ============
0      376         187        189        u_slice0 ch. 0  2,136
1      377         260        117        u_slice0 ch. 1  2,137
2      376         284        92         u_slice1 ch. 0  2,136
3      377         293        84         u_slice1 ch. 1  2,137
4      377         287        90         u_slice2 ch. 0  2,137
5      376         170        206        u_slice2 ch. 1  2,136
6      377         47         330        u_slice3 ch. 0  2,137
7      377         54         323        u_slice3 ch. 1  2,137
=====  ==========  =========  =========  ==============  ============

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, clocked by the launching flop's clock) sits
where a segment passes from ``clk_core`` to ``clk_smp`` and where each segment enters its slice, whose
flops hang on their own branch behind the slice's ``clk_core`` pin. That gives 16 latches, named
``scan_lockup_*`` and listed under ``[[allow]]`` in the top's sign-off configuration. Every chain ends on a
slice chain, so none ends on a synchronizer's first stage, and a segment that would end on one swaps its
last two flops. The reset synchronizer's first stage feeds its second stage on the chain as well.

``scan_out[c]`` was tied low in the RTL. The stitch removes the tie cell and drives the port from the
slice's scan output through a buffer.

Not checked: a shift simulation through the top's chains (the slice's own passes), capture patterns
and fault coverage.
