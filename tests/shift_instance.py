#!/usr/bin/env python3
"""Copy a GDS with one standard cell moved by a site"""

import argparse

import klayout.db as db

SITE_WIDTH = 0.054


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--master", default="NAND2x1_ASAP7_75t_R", help="cell whose first instance is moved")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cells()[0]

    # Move the first instance of the master one site east
    for instance in top.each_inst():
        if instance.cell.name == args.master:
            before = instance.dcplx_trans.disp
            instance.transform(db.DTrans(SITE_WIDTH, 0))
            print(f"shift: {args.master} at ({before.x:.3f}, {before.y:.3f}) um moved {SITE_WIDTH} um east in {top.name}")
            break
    else:
        raise SystemExit(f"shift: {top.name} in {args.input} has no instance of {args.master}")

    layout.write(args.output)
    print(f"shift: wrote {args.output}")


if __name__ == "__main__":
    main()
