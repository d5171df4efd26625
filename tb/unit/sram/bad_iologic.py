#!/usr/bin/env python3
"""Write copies of a routed design with one DQ delay fault each, for check_iologic.py to catch."""
import copy
import json
import sys
from pathlib import Path


def dq_logic(module, bit):
    name = f"u_sram.u_io.g_dq[{bit}].u_pad$IOL"
    if name not in module["cells"]:
        sys.exit(f"FAIL {name} not in the routed design")
    return module["cells"][name]


def main(routed, folder):
    design = json.load(open(routed))
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    faults = {
        "move_open": lambda cell: cell["connections"].update(MOVE=[]),
        "loadn_other_net": lambda cell: cell["connections"].update(LOADN=[cell["connections"]["MOVE"][0]]),
        "del_value_126": lambda cell: cell["parameters"].update({"DELAY.DEL_VALUE": format(126, "032b")}),
    }
    for name, fault in faults.items():
        bad = copy.deepcopy(design)
        module = next(iter(bad["modules"].values()))
        fault(dq_logic(module, 5))
        with open(folder / f"{name}.json", "w") as out:
            json.dump(bad, out)
        print(folder / f"{name}.json")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
