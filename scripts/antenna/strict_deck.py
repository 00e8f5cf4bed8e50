#!/usr/bin/env python3
"""Stricter antenna deck"""

# The kit's deck takes a gate as protected when any diode sits on its net
# once every layer is joined, so a diode that only a higher metal reaches
# also excuses the lower layers, which are etched before it is connected.
# This writes a copy in which a layer's area counts unless a diode is
# joined through that layer or below, and every ratio is held to the
# limits without a diode.

import argparse
import pathlib
import sys

# Each edit: what the kit's line holds, what replaces it, and why
EDITS = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     "script_dir = @KIT_DIR@",
     "rule values from the kit's folder"),
    ("{ var => eval(layer.to_s) }",
     "{ 'd' => diode, var => eval(layer.to_s) }",
     "diode joined so far"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"",
     "layer excused only by a diode below it"),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\"",
     "every ratio against the limits without a diode"),
    ("ar_all_layers.forget\n",
     "ar_all_layers.selected_if(\"value('sum_m1_tm2') >= #{ant_b_ratio / 2} || "
     "value('sum_v1_tv2') >= #{ant_d_ratio / 2}\").output('Ant.report', "
     "'Gates at half a limit or more, for the report')\nar_all_layers.forget\n",
     "gates at half a limit or more listed for the report"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-deck", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Apply each edit exactly once
    text = args.kit_deck.read_text()
    kit_dir = str(args.kit_deck.resolve().parent)
    for old, new, purpose in EDITS:
        found = text.count(old)
        if found != 1:
            sys.exit(f"strict_deck: expected one '{old}' ({purpose}) in {args.kit_deck}, found {found}")
        text = text.replace(old, new.replace("@KIT_DIR@", repr(kit_dir)))
        print(f"strict_deck: {purpose}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"strict_deck: wrote {args.out}")


if __name__ == "__main__":
    main()
