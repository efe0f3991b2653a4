"""Routed DEF to GDS, with the cells' and macros' own layout merged in"""

import os
import sys

import pya


def arguments(words):
    output, design, layer_map = words[:3]
    lists = {"--lef": [], "--gds": []}
    current = None
    for word in words[3:]:
        if word in lists:
            current = lists[word]
        else:
            current.append(word)
    return output, design, layer_map, lists["--lef"], lists["--gds"]


# Words: output GDS, DEF, layer map, then --lef and --gds lists
def main():
    output, design, layer_map, lefs, libraries = arguments(sys.argv[1:])

    # KLayout takes relative paths from the DEF's folder, so all are made
    # absolute
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(layer_map)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_fills = True
    config.produce_obstructions = False
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(design, options)
    top = layout.top_cell()

    # Each library GDS is read on its own, because the two SRAMs share the
    # names of some inner cells with different content.
    sources = []
    for path in libraries:
        library = pya.Layout()
        library.read(path)
        sources.append(library)

    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        # The DEF reader's own cells: vias and the fill
        if cell.cell_index() == top.cell_index() or cell.name.startswith(("VIA_", top.name + "_DEF_")):
            continue
        for library in sources:
            if library.has_cell(cell.name):
                cell.clear()
                cell.copy_tree(library.cell(cell.name))
                replaced += 1
                break
        else:
            missing.append(cell.name)

    if missing:
        sys.exit("def_to_gds: no layout for " + ", ".join(sorted(missing)[:20]))

    layout.write(output)
    print(f"def_to_gds: {top.name}, {replaced} cells from the libraries, written to {output}")


if __name__ == "__main__":
    main()
