Fill density on the 2,933 µm die (run fill-int3b)
=================================================

The whole sign-off run whole4 on int-3b failed two of the kit's global density
rules, where the same fill had passed on int-2's larger die::

    GatPoly    Density % = 14.35%  [Min = 15.00%]
    Metal2     Density % = 34.89%  [Min = 35.00%,  Max = 60.00%]

On the smaller die the core rows, the twelve SRAMs and the pad ring leave about
0.76 mm² for tiled fill, mostly the band between the pad ring and the core.
The filler cells in the rows already carry as much GatPoly as the kit's decap
cells (5.2 µm² in a ``sg13g2_fill_8`` against 5.1 µm² in a ``sg13g2_decap_8``,
read from the kit's GDS), so decap cells would not have helped. Activ stood at
35.52%, only half a point above its minimum, so GatPoly could not be bought
with smaller Activ boxes either.

Cause and fix
-------------

Each fill tile held an Activ box of 5.0 x 4.4 µm and a separate GatPoly box of
5.0 x 1.4 µm, so GatPoly got 15% of the tiled area. The kit allows GatPoly fill
over Activ fill if it overlaps the Activ edges by 0.18 µm (GFil.j).
``flow/gds_finish.py`` now draws a second GatPoly box of 5.0 x 4.76 µm over each
Activ box, whose width goes down to 4.64 µm so that the GatPoly box stays within
GFil.a's 5 µm and 0.85 µm from its neighbours (GFil.c). Metal2 also gets 1 x 5 µm
and 1 x 2 µm boxes between its routes, ahead of the 1 µm squares.

The new fill was drawn on int-3b's merged GDS (``6_1_merged.gds``) and checked
with ``signoff run --only drc,lvs`` on that layout.

========  ==================  =================
layer     whole4 (old fill)   fill-int3b
========  ==================  =================
Activ     35.52%              35.27%
GatPoly   14.35%              18.73%
Metal2    34.89%              35.39%
========  ==================  =================

Fill boxes: Activ 16,530 (16,289 before), GatPoly 34,409 (18,554), Metal2's
small boxes 122,708 (149,251, with longer boxes replacing many squares). The
drc check passed every rule of the kit's decks (its only failure was the
pending row that named the old density miss) and lvs passed 26 of 26 items.

Not checked
-----------

- Activ is left 0.27 points above its minimum. A layout with less free area
  than int-3b's would need the Activ boxes back at full width.
- The check ran on int-3b's routing. The next layout gets the same fill script
  and its own drc run.
