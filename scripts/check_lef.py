#!/usr/bin/env python3
# ============================================================================
# check_lef.py    Hand-off abstract against the outline and M7 bands
# ============================================================================

import argparse
import os
import re
import sys

from check_floorplan import flow_setting
from level_settings import Settings, SettingsError

BAND_LAYERS  = ("V6", "M7", "V7")
SUPPLY_LAYER = "M9"
TOLERANCE    = 1e-4


class Abstract:
    def __init__(self):
        self.size    = None
        self.pins    = {}
        self.use     = {}
        self.obs     = []
        self.unknown = []


# ============================================================================
# Readers
# ============================================================================

def read_lef(path):
    abstract = Abstract()
    section, layer, pin = None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                abstract.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                section, pin, layer = "pin", words[1], None
                abstract.pins[pin] = []
            elif keyword == "OBS":
                section, layer = "obs", None
            elif keyword == "USE" and section == "pin":
                abstract.use[pin] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(word) for word in words[1:5] if word != "MASK"]
                shape = (layer, tuple(values[-4:]))
                if section == "pin":
                    abstract.pins[pin].append(shape)
                elif section == "obs":
                    abstract.obs.append(shape)
                else:
                    abstract.unknown.append((number, line.strip()))
            elif keyword in ("POLYGON", "PATH", "VIA"):
                abstract.unknown.append((number, line.strip()))
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    return abstract


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    match = re.search(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    if not match:
        raise SystemExit(f"FAIL {path} has no vertical M7 tracks")
    start, count, step = (int(value) for value in match.groups())
    tracks = [(start + index * step) / units for index in range(count)]
    return die, tracks, step / units


# Bands of band_tracks tracks every band_period tracks, as the floorplan
# reserves them
def reserved_bands(die, tracks, pitch, band_tracks, band_period):
    bands = []
    for first in range(0, len(tracks), band_period):
        last = min(first + band_tracks, len(tracks)) - 1
        bands.append((max(die[0], tracks[first] - pitch / 2), min(die[2], tracks[last] + pitch / 2)))
    return bands


def in_band(rect, bands):
    return any(rect[0] < band[1] - TOLERANCE and rect[2] > band[0] + TOLERANCE for band in bands)


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the routed block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--settings", help="settings file of a level, which gives its outline and bands")
    options = parser.parse_args()

    level = None
    if options.settings:
        try:
            settings = Settings(options.settings)
            level = {"core_size": settings.numbers("core_size", 2), "margin": settings.number("margin"),
                     "band_tracks": settings.integer("band_tracks"), "band_period": settings.integer("band_period")}
        except SettingsError as error:
            print(f"FAIL {error}")
            return 1

    for path in (options.lef, options.layout):
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            return 1

    abstract = read_lef(options.lef)
    die, tracks, pitch = read_def(options.layout)
    if level:
        band_tracks, band_period = level["band_tracks"], level["band_period"]
    else:
        band_tracks = int(flow_setting(options.flow, "band_tracks"))
        band_period = 3 * band_tracks
    bands = reserved_bands(die, tracks, pitch, band_tracks, band_period)
    failures = 0

    def expect(condition, message):
        nonlocal failures
        print(("PASS " if condition else "FAIL ") + message)
        failures += not condition

    expect(not abstract.unknown, f"every shape line read ({len(abstract.unknown)} not"
           + (f", such as line {abstract.unknown[0][0]}: {abstract.unknown[0][1]}" if abstract.unknown else "") + ")")

    width, height = die[2] - die[0], die[3] - die[1]
    if level:
        core_width, core_height = level["core_size"]
        margin = level["margin"]
        expect(abs(width - core_width - 2 * margin) < TOLERANCE and abs(height - core_height - 2 * margin) < TOLERANCE,
               f"die {width:.3f} x {height:.3f} um from the settings' core {core_width:g} x {core_height:g} um "
               f"and {margin:g} um margin")
    expect(abstract.size is not None and abs(abstract.size[0] - width) < TOLERANCE
           and abs(abstract.size[1] - height) < TOLERANCE,
           f"SIZE {abstract.size} equals the die {width:.3f} x {height:.3f} um")

    supplies = [pin for pin, use in abstract.use.items() if use in ("POWER", "GROUND")]
    off_layer = [(pin, layer) for pin in supplies for layer, _ in abstract.pins[pin] if layer != SUPPLY_LAYER]
    expect(len(supplies) == 2 and all(abstract.pins[pin] for pin in supplies) and not off_layer,
           f"supply pins {', '.join(sorted(supplies))} on {SUPPLY_LAYER} only"
           + (f" ({len(off_layer)} shapes elsewhere, such as {off_layer[0]})" if off_layer else ""))

    share = band_share(bands, tracks)
    expect(band_period * share >= band_tracks * (1 - TOLERANCE),
           f"{len(bands)} reserved M7 bands hold {100 * share:.1f} % of the tracks")
    blocking = [(layer, rect) for layer, rect in abstract.obs if layer in BAND_LAYERS and in_band(rect, bands)]
    expect(not blocking, f"no M7, V6 or V7 obstruction inside a band ({len(blocking)}"
           + (f", such as {blocking[0][1]}" if blocking else "") + ")")
    pin_shapes = [(pin, rect) for pin, shapes in abstract.pins.items()
                  for layer, rect in shapes if layer in BAND_LAYERS and in_band(rect, bands)]
    expect(not pin_shapes, f"no M7, V6 or V7 pin shape inside a band ({len(pin_shapes)}"
           + (f", such as {pin_shapes[0]}" if pin_shapes else "") + ")")

    print(f"{options.lef}: {'pass' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def band_share(bands, tracks):
    return sum(1 for x in tracks if any(band[0] < x < band[1] for band in bands)) / len(tracks)


if __name__ == "__main__":
    sys.exit(main())
