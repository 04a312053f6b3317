#!/usr/bin/env python3
"""Static drop of one rail on the grid alone, level by level, from the grid's settings."""
import argparse
import re

# SHEET RESISTANCE, ohm per square
SHEET = {'M1': 1.27, 'M2': 0.83, 'M5': 0.46, 'M6': 0.38, 'M8': 0.40, 'M9': 0.40}
ROW_HEIGHT = 0.27
VIA_ALLOWANCE_MV = 1.0

# LOADS
SUPPLY_V = 0.7
LOGIC_MW = 40.0
MACROS = [('two-clock 128x64', 2.0, 8.36, 33.6, 11), ('two-clock 64x64', 2.0, 8.36, 28.0, 2),
          ('two-clock 32x46', 2.0, 6.08, 16.8, 2), ('single-port 128x64', 1.5, 16.72, 21.6, 4)]


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r'^([A-Z0-9_]+)\s*=\s*([0-9.]+)\s*$', line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def distributed(current_per_um, ohm_per_um, span):
    """Largest drop on a line loaded evenly and fed at both ends of the span."""
    return current_per_um * ohm_per_um * span * span / 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', default='flow/settings.mk')
    parser.add_argument('--core', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--feed-pitch', type=float, default=25.0)
    args = parser.parse_args()
    grid = settings(args.settings)

    macro_area = sum(w * h * n for _, _, w, h, n in MACROS)
    macro_mw = sum(p * n for _, p, _, _, n in MACROS)
    core_area = args.core[0] * args.core[1]
    logic_density = LOGIC_MW / SUPPLY_V * 1e-3 / (core_area - macro_area)
    mean_density = (LOGIC_MW + macro_mw) / SUPPLY_V * 1e-3 / core_area

    rails = 1 / (1 / (SHEET['M1'] / grid['RAIL_WIDTH']) + 1 / (SHEET['M2'] / grid['RAIL_WIDTH']))
    m5 = SHEET['M5'] / grid['M5_STRAP_WIDTH']
    m6_m8 = 1 / (1 / (SHEET['M6'] / grid['M6_STRAP_WIDTH']) + 1 / (SHEET['M8'] / grid['M8_STRAP_WIDTH']))
    m9 = SHEET['M9'] / grid['M9_STRAP_WIDTH']
    p5, p8, p9 = grid['M5_STRAP_PITCH'], grid['M8_STRAP_PITCH'], grid['M9_STRAP_PITCH']

    levels = [
        ('M1/M2 rails', distributed(logic_density * ROW_HEIGHT, rails, p5), None),
        ('M5 straps, logic', distributed(logic_density * p5, m5, p8), None),
        ('M6/M8 straps', distributed(mean_density * p8, m6_m8, p9), None),
        ('M9 straps', distributed(mean_density * p9, m9, args.feed_pitch), None),
        ('vias', VIA_ALLOWANCE_MV * 1e-3, None),
    ]
    # A macro narrower than two M5 pitches may be crossed by a single strap of
    # each net, which then carries the whole macro between M6 straps.
    worst_macro = max((p / SUPPLY_V * 1e-3 / h, name) for name, p, w, h, n in MACROS)
    macro_drop = distributed(worst_macro[0], m5, p8)

    print(f'logic {logic_density * 1e6:.2f} uA/um2, mean {mean_density * 1e6:.2f} uA/um2, macros {macro_mw:.1f} mW')
    total_logic = 0.0
    for name, drop, _ in levels:
        total_logic += drop
        print(f'{name:24} {drop * 1e3:6.2f} mV')
    total_macro = total_logic - levels[0][1] - levels[1][1] + macro_drop
    print(f'{"M5 strap, " + worst_macro[1]:24} {macro_drop * 1e3:6.2f} mV')
    for name, total in (('logic', total_logic), ('worst macro', total_macro)):
        print(f'{name:24} {total * 1e3:6.2f} mV  {100 * total / SUPPLY_V:4.2f} % of {SUPPLY_V} V')


if __name__ == '__main__':
    main()
