Floorplan check on bad inputs
=============================

``scripts/check_floorplan.tcl`` was run on the tile's placed DEF as built, and
on two copies of it with one fault each. The check must pass the first and
fail the others, and exit with 1 when it fails.

================================ ===== =============================================
Input                            Exit  Failing checks
================================ ===== =============================================
``6_place.def`` as built         0     none, 12 passed
pin ``wgt_data[0]`` moved to the 1     ``pin_side``: 1 pin elsewhere,
north edge                             ``{wgt_data[0] north M3}``
(``FIXED ( 1233 56990 ) S``)
SI of one flop in chain 2 taken  1     ``chain_2`` stops after 169 flops with no
off its net                            next link, ``chains_cover``: 1,289 of
                                       1,493 scan flops on a chain
================================ ===== =============================================

The faulty copies were made with sed and a short Python edit of the DEF in a
scratch folder. They are not kept, since they are build products.

Not tried: a bad input for each top-level item (outline, tile orientation,
channels, keep-out, repeaters). Those items passed on the top's placement and
have not yet been seen to fail.
