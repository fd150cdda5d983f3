eco-1: the ECO stage on route-1's routed database
=================================================

A test of ``flow/eco.tcl`` of commit 2365b5a on the routed database of route-1 (RTL 35ad1d2, the tree builder's clock tree, the flow of that run), 8 threads. It is a test of the stage's mechanics, not a run towards sign-off: route-1's database predates the fixes of route-2's flow.

* Extracted parasitics before the repairs: setup -3.77 ns, hold -2.18 ns (both corners loaded).
* Setup repair worked on 247 of 1,239 failing endpoints (resized 339 cells) and could not repair them all; hold repair at both corners found 2,709 failing endpoints and inserted 35 buffers before it stopped within its margin (RSZ-0064).
* Legalization moved only new and resized cells: 3,384 cells, none failed, at most 234.7 um, 2% more wire length. Route-1's ECO had stopped here on 170 overlaps (DPL-0033), because resized cells were locked in place.
* 6,697 nets lost their wires to be routed again (nets on new, moved or resized cells, and nets whose pins changed), fillers went back in, and both supplies were in one piece.
* The detailed route then stopped with DRT-1010 on 46 nets whose kept wires have non-orthogonal segments, all at pins on a die or memory edge: port nets (``tx_out_i[50]`` at x = 0.48 um), memory data nets at the capture memories' pin rows, and a scan output. A wire decoder (consecutive points within one path of a net's wire) finds no such segment in any net of the database, neither as loaded nor after each step of the stage up to the detailed route (the stage run again with a count after fillers out, repairs, legalization, wire removal, the incremental global route and fillers in). So the router reports them on wires that it wrote itself in route-1 and that the stage kept, perhaps where a path branches; the cause was not found in this session.

Next: take out the kept wires of the nets that the router names (or of every net at a die or memory edge pin) and route them again from their guides, or route the whole ECO from guides, and see whether the error is the router's own reading of its wires.
