===================================
Roseg-CGP rebanked call-graph table
===================================

1 Change
========

The call-graph table holds 4,096 entries of 128 bits in four banks of four
ways and 256 sets. It was planned on 16 single-port macros of 256 words by
128 bits, one per bank-way. The current memory release withdraws that shape,
so the table is rebanked on 32 ``fakeram_256x64`` macros, a pair per
bank-way.

The release set-up step builds a reduced copy of the kit under ``build/`` that
leaves ``fakeram_256x128`` out, and every flow step reads macros only from
that copy. The build reports the number of instances of the withdrawn shape in
the netlist and in the GDS, and both must be zero.

2 Organization
==============

Both macros of a bank-way share the address, chip enable, write enable and
clock, so they are always read and written together. The macros have no write
mask, and an update writes the whole entry, as it did on the wider shape. The
entry is split as follows.

=========== ========= ==================================================
Macro       Bits      Fields
=========== ========= ==================================================
High half   127:64    tag, confidence, delta valid bits, deltas 5 and 4
Low half    63:0      deltas 3 to 0
=========== ========= ==================================================

Each pair forms one column of 16.72 x 84 um, with the low half at the north
edge above the high half. The tag compare therefore reads from the macro next
to the logic band, and only the deltas come from the farther macro.

3 Cost
======

The rebanking leaves the macro area and the column footprint unchanged. It
costs pins, address and control loads, and clock sinks, as the comparison
below shows.

=================================== =============== ===============
Item                                256x128 plan    256x64 pairs
=================================== =============== ===============
Table macros                        16              32
Table macro area                    22,471.68 um2   22,471.68 um2
Footprint of one bank-way           16.72 x 84 um   16.72 x 84 um
Signal pins per bank-way            267             278
Macro loads on a bank's address     4               8
Macro clock sinks in the table      16              32
Read and write data bits per way    128 and 128     128 and 128
=================================== =============== ===============

The 11 extra pins per bank-way are the second macro's address, chip enable,
write enable and clock. The data wires are the same in number, but the low
half's 64 outputs run 42 um further to the bank mux below the column.

4 Latency
=========

The bound of 9 cycles from an accepted call or return to its first L2
prefetch request is unchanged, and so is the nominal pipeline of 6 cycles.
The macro read, its wire and the bank mux still fit in one cycle. After the
218 ps read of the macros' typical-only model, 625.565 ps of the period remain
for the wire, the bank mux and the read data register's setup. This figure is
an estimate until it is confirmed on the routed layout.

The routed layout confirms it. On layout R26, with the parasitics of
sign-off run ``full6`` at the SS corner, the worst path from a table macro's
read data ends at a read data register with +181.6 ps of slack. It leaves
``u_table.gen_bank[1].gen_way[1].u_low.u_macro`` (rd_out[60]) at 619.7 ps,
after 379.9 ps of clock tree and the 239.8 ps read of the model, and passes
five gates of the bank mux. The whole block meets setup with +10.04 ps in
``full6``, on a path through a filter macro. Every figure that involves the
macros rests on their typical-only timing views, so it is an estimate.

The testbench measures 6 cycles from an accepted call or return to its first
prefetch request, equal to the reference model, on the RTL (``+test=latency``)
and on the routed netlist of R26 (``make check-latency``, 137 s), with 0 to 3
leading lines screened by the filter. The bound is 9 cycles.
