# Layers above M7 in the GDS

import argparse
import pathlib
import re
import sys

import klayout.db as kdb

FORBIDDEN = ("V7", "M8", "V8", "M9", "V9")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--technology", type=pathlib.Path,
                        default=pathlib.Path("/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt"))
    return parser.parse_args()


def judge(name, value, limit, ok):
    print(f"own-check: {name} {value} {limit} {'PASS' if ok else 'FAIL'}")
    return ok


# Take the GDS layer number of each name from the kit's technology file
def layer_numbers(technology):
    symbols = dict(re.findall(r"<symbols>(\w+)='(\d+)/\d+'</symbols>", technology.read_text()))
    return {name: int(symbols[name]) for name in FORBIDDEN if name in symbols}


def main():
    arguments = parse_arguments()
    if not arguments.technology.is_file() or not arguments.gds.is_file():
        judge("gds_present", arguments.gds, "exists", arguments.gds.is_file())
        judge("gds_layer_map_present", arguments.technology, "exists", arguments.technology.is_file())
        sys.exit(1)
    numbers = layer_numbers(arguments.technology)
    if len(numbers) != len(FORBIDDEN):
        judge("gds_layer_map", f"{sorted(numbers)}", ",".join(FORBIDDEN), False)
        sys.exit(1)
    print(f"own-check-info: reading {arguments.gds}, layers " +
          ", ".join(f"{name} {number}" for name, number in numbers.items()))

    # Count shapes of every datatype on each layer, through the whole hierarchy
    layout = kdb.Layout()
    layout.read(str(arguments.gds))
    counts = {name: 0 for name in numbers}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for name, number in numbers.items():
            if info.layer != number:
                continue
            for top in layout.top_cells():
                iterator = top.begin_shapes_rec(layer_index)
                while not iterator.at_end():
                    counts[name] += 1
                    iterator.next()

    passed = True
    for name, count in counts.items():
        passed &= judge(f"gds_no_{name}", f"{count}_shapes", "0_shapes", count == 0)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
