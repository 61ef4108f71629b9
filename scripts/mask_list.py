# usage: klayout -zz -r scripts/mask_list.py -rd before=A.gds -rd after=B.gds -rd out=LIST.txt [-rd threads=4] [-rd tile=20]
#        [-rd top=NAME] [-rd layermap=FILE] [-rd tech=FILE]
# Lists the layers whose flattened geometry differs between two streams. A difference below M1 fails the list.
import collections
import os
import re
import resource
import sys
import time

import pya

started = time.monotonic()
settings = globals()

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
layermap_path = settings.get("layermap", f"{pdk_root}/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap")
tech_path = settings.get("tech", f"{flow_home}/platforms/asap7/KLayout/asap7.lyt")

METAL = {f"M{level}" for level in range(1, 10)} | {f"V{level}" for level in range(1, 10)}
ANNOTATION = {"BOUNDARY", "DIEAREA", "TEXT", "COMP", "PLACEMENT_BLK"}

# KLayout's LEF/DEF reader numbers the DEF placement blockages itself when the flow streams out the final DEF
# (placement-blockage-layer in asap7.lyt), so this layer is in neither kit map. 31/0 is what KLayout 0.30 picks
# for this design. Under another number it is unnamed and the list fails, which is the safe side.
FLOW_LAYERS = {(31, 0): ("PLACEMENT_BLK", "drawing")}

lines = []
failures = []
compared = []


class Stop(Exception):
    pass


def say(text=""):
    lines.append(text)
    print(text, flush=True)


def stop(reason):
    failures.append(reason)
    raise Stop()


def finish():
    if failures:
        say("mask_list: FAIL, " + "; ".join(failures))
    else:
        names = [row["name"] for row in compared if row["xor"]]
        say(f"mask_list: PASS, {len(names)} layers differ ({', '.join(names) if names else 'none'})")
    out = settings.get("out")
    if out:
        try:
            with open(out, "w") as file:
                file.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"mask_list: FAIL, cannot write {out} ({error})", flush=True)
            sys.exit(1)
    sys.exit(1 if failures else 0)


def first_line(error):
    text = str(error).strip()
    return text.splitlines()[0] if text else type(error).__name__


def read_kit_names():
    names = {}
    with open(layermap_path) as file:
        for line in file:
            fields = line.split("#", 1)[0].split()
            if len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), (fields[0], fields[1]))
    if not names:
        raise ValueError(f"no layers in {layermap_path}")

    # the LEF/DEF map of the platform adds what the streamed DEF draws (DIEAREA 235/0)
    with open(tech_path) as file:
        text = file.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        raise ValueError(f"no LEF/DEF layer map in {tech_path}")
    for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", lefdef.group(1)):
        base, _, suffix = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, suffix.lower() or "drawing"))

    for key, value in FLOW_LAYERS.items():
        names.setdefault(key, value)
    return names


def layer_class(base):
    if base in METAL:
        return "metal"
    if base in ANNOTATION:
        return "annotation"
    return "base"


def read_stream(role, path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {role} file {path} ({first_line(error)})")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        stop(f"{role} file has {len(tops)} top cells ({', '.join(tops[:5]) or 'none'})")
    return layout


# flat copies of every cell under the top
def instance_counts(layout):
    counts = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        copies = counts[index]
        if copies:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += copies * instance.size()
    return counts


def used_layers(layout, counts):
    used = {}
    for index in layout.layer_indexes():
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in counts):
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def shape_counts(layout, counts, index):
    polygons = texts = 0
    if index is None:
        return polygons, texts
    for cell_index, copies in counts.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        labels = sum(1 for _ in shapes.each(pya.Shapes.STexts))
        texts += copies * labels
        polygons += copies * (shapes.size() - labels)
    return polygons, texts


def flat_texts(layout, index):
    if index is None:
        return collections.Counter()
    texts = pya.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def table(title, selected, headings, values):
    say()
    say(f"{title} ({len(selected)})")
    if not selected:
        return
    say(f"{'layer':<9} {'name':<16} {'class':<11} {headings[0]:>14} {headings[1]:>14} {headings[2]:>14}")
    for row in selected:
        layer = f"{row['key'][0]}/{row['key'][1]}"
        first, second, third = values(row)
        say(f"{layer:<9} {row['name']:<16} {row['class']:<11} {first:>14} {second:>14} {third:>14}")


def main():
    before_path = settings.get("before")
    after_path = settings.get("after")
    if not before_path or not after_path or not settings.get("out"):
        stop("before, after and out must be given (-rd before=A.gds -rd after=B.gds -rd out=LIST.txt)")

    say(f"# mask list, generated by scripts/mask_list.py with {pya.Application.instance().version()}")
    say(f"before      {before_path}")
    say(f"after       {after_path}")
    try:
        kit_names = read_kit_names()
    except (OSError, ValueError) as error:
        stop(f"cannot read the kit layer map ({first_line(error)})")
    say(f"layer map   {layermap_path}, {tech_path}")

    try:
        threads = int(settings.get("threads", "4"))
        tile_um = float(settings.get("tile", "20"))
    except ValueError:
        stop("threads and tile must be numbers")

    # streams
    before = read_stream("before", before_path)
    after = read_stream("after", after_path)
    before_top = before.top_cell()
    after_top = after.top_cell()
    if before_top.name != after_top.name:
        stop(f"top cells differ ({before_top.name}, {after_top.name})")
    if settings.get("top") and before_top.name != settings["top"]:
        stop(f"top cell is {before_top.name}, not {settings['top']}")
    if abs(before.dbu - after.dbu) > 1e-12:
        stop(f"database units differ ({before.dbu}, {after.dbu})")
    say(f"top cell    {before_top.name}, {before.cells()} and {after.cells()} cells, dbu {before.dbu:g} um")
    read_seconds = time.monotonic() - started

    # layers of either stream, named from the kit
    before_counts = instance_counts(before)
    after_counts = instance_counts(after)
    before_layers = used_layers(before, before_counts)
    after_layers = used_layers(after, after_counts)
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        named = kit_names.get(key) if key[0] >= 0 else None
        if named is None:
            failures.append(f"layer {key[0]}/{key[1]} is not in the kit layer map")
            base, purpose = None, None
            name = "unnamed"
        else:
            base, purpose = named
            name = base if purpose == "drawing" else f"{base}.{purpose}"
        before_index = before_layers.get(key)
        after_index = after_layers.get(key)
        polygons_before, texts_before = shape_counts(before, before_counts, before_index)
        polygons_after, texts_after = shape_counts(after, after_counts, after_index)
        rows.append({
            "key": key, "name": name, "class": layer_class(base) if named else "unnamed",
            "before": before_index, "after": after_index,
            "polygons": (polygons_before, polygons_after), "texts": (texts_before, texts_after),
            "xor": 0, "texts_differ": 0,
        })

    # flat xor in tiles, every layer in one pass
    xor_started = time.monotonic()
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.dbu
    processor.tile_size(tile_um, tile_um)
    script = []
    results = []
    for number, row in enumerate(row for row in rows if any(row["polygons"])):
        for role, top in (("before", before_top), ("after", after_top)):
            index = row[role]
            processor.input(f"{role}{number}", top.begin_shapes_rec(index) if index is not None else pya.Region())
        region = pya.Region()
        processor.output(f"xor{number}", region)
        script.append(f"_output(xor{number}, before{number} ^ after{number})")
        results.append((row, region))
        compared.append(row)
    if script:
        processor.queue(";\n".join(script))
        try:
            processor.execute("mask list xor")
        except Exception as error:
            stop(f"xor failed ({first_line(error)})")

    # pieces cut at tile edges are joined again before counting
    for row, region in results:
        row["xor"] = region.merged().count() if not region.is_empty() else 0
    xor_seconds = time.monotonic() - xor_started

    # labels, by string and flat position
    label_started = time.monotonic()
    labelled = [row for row in rows if any(row["texts"])]
    for row in labelled:
        texts_before = flat_texts(before, row["before"])
        texts_after = flat_texts(after, row["after"])
        row["texts_differ"] = sum((texts_before - texts_after).values()) + sum((texts_after - texts_before).values())
    label_seconds = time.monotonic() - label_started

    # list
    say(f"xor         flat, {tile_um:g} um tiles, {threads} threads")
    shape_headings = ("shapes before", "shapes after", "xor polygons")

    def shape_values(row):
        return row["polygons"][0], row["polygons"][1], row["xor"]

    def text_values(row):
        return row["texts"][0], row["texts"][1], row["texts_differ"]

    table("layers that differ", [row for row in compared if row["xor"]], shape_headings, shape_values)
    table("layers compared and equal", [row for row in compared if not row["xor"]], shape_headings, shape_values)
    table("labels, not masks", labelled, ("texts before", "texts after", "texts differ"), text_values)

    base_changes = [row["name"] for row in compared if row["xor"] and row["class"] == "base"]
    if base_changes:
        failures.append(f"layers below M1 differ ({', '.join(base_changes)})")

    say()
    peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    say(f"run time    {time.monotonic() - started:.1f} s (read {read_seconds:.1f} s, xor {xor_seconds:.1f} s, "
        f"labels {label_seconds:.1f} s), peak memory {peak_gb:.2f} GB")


try:
    main()
except Stop:
    pass
except Exception as error:
    failures.append(f"internal error ({type(error).__name__}: {first_line(error)})")
finish()
