"""Final GDS of one level: the routed DEF streamed with KLayout, cell layouts merged in."""

import os
import re
import sys

import klayout.db as db


def environment_list(name):
    return os.environ.get(name, "").split()


def main():
    technology = db.Technology()
    technology.load(os.environ["GDS_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder, so every LEF is named
    # here by its full path instead.
    config.lef_files = [os.path.abspath(path) for path in environment_list("GDS_LEFS")]
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False

    # Cells take their layout from the GDS files. A macro found in none of them keeps the
    # pins of its LEF, and only names that GDS_ALLOW_EMPTY matches may do so.
    macro_layouts = []
    for path in environment_list("GDS_CELLS"):
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(os.environ["GDS_DEF"], options)

    known = set()
    for macro_layout in macro_layouts:
        known.update(cell.name for cell in macro_layout.each_cell())
    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    missing = sorted(master for master in def_masters(os.environ["GDS_DEF"])
                     if master not in known and not allowed.search(master))
    if missing:
        print("def2gds: no layout for " + ", ".join(missing[:20]))
        return 1

    top = layout.top_cell()
    # No time stamps, so that the same database always gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(os.environ["GDS_OUT"], save_options)
    print("def2gds: wrote %s, top cell %s, %d cells" % (os.environ["GDS_OUT"], top.name, layout.cells()))
    return 0


def def_masters(path):
    """Masters of the DEF's components."""
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


if __name__ == "__main__":
    sys.exit(main())
