# Mask list

The mask list tells which GDS layers differ between two streams of the same block. Both streams are read with
KLayout, the top cell of each is flattened, and every layer/datatype is compared by XOR in 20 um tiles. Pieces cut at
tile edges are merged again, so the count given for a layer is the number of merged XOR polygons. Every layer is named
from the layer map of the ASAP7 PDK (asap7_TechLib.layermap). The LEF/DEF layer map of the platform technology
(asap7.lyt) adds the numbers that the DEF to GDS step writes, which is DIEAREA 235/0.

A metal-only change must leave every layer below M1 equal. The list fails if one of them differs, if a layer cannot
be named, if a stream cannot be read, or if the streams do not have exactly one top cell of the same name.

```
klayout -zz -r scripts/mask_list.py -rd before=A.gds -rd after=B.gds -rd out=LIST.txt -rd threads=4
```

| Option | Default | Meaning |
|---|---|---|
| `threads` | 4 | threads of the tiled XOR |
| `tile` | 20 | tile edge in um |
| `top` | none | top cell name that both streams must have |
| `layermap` | `$PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap` | kit layer map |
| `tech` | `$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt` | technology with the LEF/DEF layer map |

Two fwd_engine streams (about 115 MB each) are compared in about 100 s to 130 s with four threads. The peak memory
is 1.1 GB for equal streams and 1.4 GB when many layers differ.

## Layer classes

Every purpose of a layer (drawing 0, label 2, net 3, blockage 4, pin 251) belongs to the class of the layer.

| Class | Layers | A difference |
|---|---|---|
| base | well 1, P_SUB 3, fin 2, Gate 7, Dummy 8, GCut 10, Active 11, Nselect 12, Pselect 13, LIG 16, LISD 17, V0 18, V0 label 29/0, SDT 88, SLVT 97, LVT 98, SRAMDRC 99, SRAMVT 110 | fails the list |
| metal | M1 19, M2 20, M3 30 to M9 90, V1 21, V2 25, V3 35 to V9 95 | is listed and passes |
| annotation | PLACEMENT_BLK 31/0, BOUNDARY 100/0, TEXT 101/0, DIEAREA 235/0 and 235/5 | is listed and passes |
| unnamed | any layer/datatype that the maps do not contain | fails the list |

Everything that is not a routing metal, a routing via or an annotation counts as below M1. This includes the
threshold and select layers, which a cell swap changes, and the SRAMDRC marker, because a metal-only change never
touches them. The annotation layers are not masks. BOUNDARY is the cell outline in the standard cells, and DIEAREA
and PLACEMENT_BLK are written from the DEF by KLayout's LEF/DEF reader.

PLACEMENT_BLK is in neither map. The LEF/DEF reader gives it the first free number it finds, 31/0 for this design
with KLayout 0.30, and the script names that number explicitly. If the flow ever writes it under another number, the
layer is unnamed and the list fails until the table in the script is updated.

## Labels

Labels make no mask, so text objects are kept out of the XOR. They are compared on every layer by string and flat
position and listed apart under "labels, not masks". A label difference is reported but never fails the list, even
below M1 (the well and P_SUB pin labels of the standard cells), because a moved cell also changes its base layers.

## The list

| Section | Contents |
|---|---|
| header | streams, layer maps, top cell, cell counts, database unit, tile size and threads |
| layers that differ | layer, name, class, flat shape counts before and after, merged XOR polygons |
| layers compared and equal | the same columns with a zero XOR count |
| labels, not masks | flat text counts before and after, texts present on one side only |
| run time | total, read, XOR and label times, peak memory |

The last line is `mask_list: PASS, N layers differ (names)` or `mask_list: FAIL, reasons`. N counts every layer
whose geometry differs, annotation layers included. The exit status is 0 for PASS and 1 for FAIL.

## Fault cases

`tests/masks/faults.sh RELEASE.gds [EARLIER.gds]` writes copies of RELEASE.gds through `make_change.py`, runs the
list on each and exits with 1 if any outcome differs from the table. The work folder is `FAULT_DIR`
(`build/masks/faults` by default).

| Case | After stream | Outcome |
|---|---|---|
| same | RELEASE.gds itself | PASS, 0 layers differ |
| copy | RELEASE.gds written again by KLayout | PASS, 0 layers differ |
| m2_add | one M2 box added in a free spot of the top cell | PASS, M2 differs with 1 or 2 polygons |
| m2_remove | one top-level M2 shape removed that no other shape covers | PASS, M2 differs with 1 or 2 polygons |
| label_add | one M4 label added | PASS, 0 layers differ, one M4 label differs |
| gate_add | one Gate box added | FAIL, Gate differs below M1 |
| unknown_layer | one box on 255/0 | FAIL, layer not in the kit layer map |
| second_top | a second top cell | FAIL, two top cells |
| renamed_top | top cell renamed | FAIL, top cells differ |
| truncated | first half of RELEASE.gds | FAIL, stream cannot be read |
| earlier | EARLIER.gds against RELEASE.gds | FAIL, layers below M1 differ |

## Limits

The XOR compares merged flat geometry. A cell that replaces another with the same merged shapes on a layer is not
seen on that layer. Release 1.4 and release 1.5 of fwd_engine, for example, have different shape counts on BOUNDARY,
fin and well but equal merged geometry there, so those layers are listed as equal. The memory macros are abstracts
without layout in the stream, so a change inside them cannot be seen. Cell names, instance names and the net
properties on shapes are not compared.
