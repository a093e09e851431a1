output_placement: where the track output stands, two trials
=============================================================

The 10-round probe route of route_9's clock tree stage left 898 gcells over
capacity, 849 of them vertical. We listed the nets through each of them and
followed every net back through its buffers to the driving register or gate
(route_9's ``cts.odb``):

- 24 nets cross the east macro rows straight, each over 27 to 53 gcells of A4
  and K0, where the macros leave no vertical track. 14 of them are single
  nets from gates at x 2200 to 2290 um, y 1047 to 1126 um (band U, above A4)
  to gates at y 446 to 567 um (band L, beside the track pins). The rest are
  the ring's write data to K0 and K2 (``mem_write_data``), three buffers
  each.
- The gates in band U are the read multiplexer of the track output. The
  output's ``read_pointer`` stands at (2001, 575) um and drives 193 gates,
  most of them there.

The output unit's 1,024 cells named after its entries spread from y 325 to
1134 um, with their mean at y 652 um, between band L and band U. Their data
inputs come from the chi-square (spread from y 306 to 1266 um), from the fit
records, and from the slot fields of the event records (``slot_event``,
``slot_marker``) in the candidate store, which the placer puts in band U. The
last route of route_9, after 50 rounds, no longer had these nets over the
macros. The router had taken them round through the crossing's north-east
mouth, and the 24 gcells still over capacity lay there and along A3's west
edge. Of their 457 nets, the 77 that still had their names in the shift repair
stage's database mostly run inside band U (pattern read data, ring frame data,
slot positions, the enumerator's index).

Trials
------

Both trials ran on route_9's synthesized netlist and floorplan, with the
scripts of 0f31e36 and one change each, at 6 threads.

1. An inclusive placement region for the output unit at the east end of
   band L (2,446 cells: the unit, two levels of logic in front of its
   registers, and the logic between its registers and the track ports; 53,553
   um2 in a box of 211 by 417 um). Global placement stopped::

      [INFO GPL-0015] Region area:                 88279.639 um^2
      [INFO GPL-0017] Fixed instances area:       185364.547 um^2
      [INFO GPL-0019] Utilization:                   -55.161 %
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

   The fixed area is the same, 185,365 um2, for a box kept clear of the macro
   halos, and it was the same for every region of the fit_region trials. It
   matches the blocked part of the crossing's partial blockage (80% of its
   600 by 385 um, 184,700 um2), which the placer adds to every region
   wherever the region lies. A region therefore needs about 185,000 um2 more
   than its cells, which here is most of band L under K0.

2. The same 2,791 cells moved after global placement into a box at the east
   end of band L, keeping their order, then repaired and legalized by the
   detailed placement stage. Band L's east end was already full, and the
   legalizer moved cells up to 513 um::

      Output unit moved to 2037.5 223.7 2291.8 598.9 um, 2791 cells, 57252 um2
      max displacement          512.9 u
      worst slack max -11.99
      tns max -381.36

   route_9's detailed placement read -0.07 ns (TNS -0.19 ns). The trial was
   stopped in its clock tree stage.

Neither change is in the flow. The output unit follows the candidate store,
so the cure lies with the store's place in band L at the crossing's south
mouth, as the plan has it, which must be made in global placement with the
space the fit array needs beside it.
