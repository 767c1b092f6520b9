import re
import sys

MACRO_WIDTH = 784.48
MACRO_HEIGHT = 191.34
MACRO_COUNT = 12
MACRO_ROWS = 6
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
LEAST_CHANNEL = 75.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def cell_area(report):
    for line in open(report):
        match = re.search(r"standard.cell area.*?([0-9][0-9.eE+]*)\s*$", line, re.IGNORECASE)
        if match:
            return float(match.group(1))
    sys.exit(f"error: no 'standard-cell area' line in {report}")


def snap(value, grid, offset=0.0):
    return round((value - offset) / grid) * grid + offset


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: outline.py SYNTH_REPORT SETTINGS_TCL")
    area = cell_area(sys.argv[1])
    settings = read_settings(sys.argv[2])
    gap = float(settings["back_to_back_gap"])

    # cells fill half of the core less macros and keep-out: 0.95 W H = 2 A + 12 A_macro, W = 1.5 H
    height = ((2 * area + MACRO_COUNT * MACRO_WIDTH * MACRO_HEIGHT) / (0.95 * 1.5)) ** 0.5

    # south and north rows flush with the edges and every row on the row grid, so channel
    # and gap are both -MACRO_HEIGHT modulo a row height
    phase = (-MACRO_HEIGHT) % ROW_HEIGHT
    channel = snap((height - MACRO_ROWS * MACRO_HEIGHT - 2 * gap) / 3, ROW_HEIGHT, phase)
    if abs((gap + MACRO_HEIGHT) / ROW_HEIGHT - round((gap + MACRO_HEIGHT) / ROW_HEIGHT)) > 1e-6:
        sys.exit(f"error: back_to_back_gap {gap} puts macro rows off the row grid")
    height = MACRO_ROWS * MACRO_HEIGHT + 3 * channel + 2 * gap
    width = snap(1.5 * height, SITE_WIDTH)

    keepout_width = snap(width * float(settings["keepout_width_fraction"]), SITE_WIDTH)
    keepout_height = snap(height * float(settings["keepout_height_fraction"]), ROW_HEIGHT)
    free_area = width * height - keepout_width * keepout_height - MACRO_COUNT * MACRO_WIDTH * MACRO_HEIGHT

    rows_y = [0.0]
    for row in range(1, MACRO_ROWS):
        rows_y.append(rows_y[-1] + MACRO_HEIGHT + (channel if row % 2 else gap))

    print(f"set cell_area_um2 {area:.1f}")
    print(f"set core_width {width:.2f}")
    print(f"set core_height {height:.2f}")
    print(f"set channel_height {channel:.2f}")
    print(f"set keepout_width {keepout_width:.2f}")
    print(f"set keepout_height {keepout_height:.2f}")
    print(f"set macro_row_y {{{' '.join(f'{y:.2f}' for y in rows_y)}}}")
    print(f"set planned_utilization_pct {100 * area / free_area:.1f}")
    if channel < LEAST_CHANNEL:
        print(f"warning: channel height {channel:.2f} um is below {LEAST_CHANNEL} um", file=sys.stderr)


if __name__ == "__main__":
    main()
