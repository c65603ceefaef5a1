#!/usr/bin/env python3
# ============================================================================
# level_settings.py    Reader of a level's stage settings file
# ============================================================================

import argparse
import re
import sys

SET_LINE = re.compile(r"^set\s+settings\((\w+)\)\s+(.*?)\s*$")
WORD     = re.compile(r"^[^\s{}\[\]\"$;\\]+$")

# Tolerances and masters of the own checks, release 1.1's unless a level's
# settings file sets them
CHECK_DEFAULTS = {
    "utilization_tolerance": "1.0",
    "aspect_tolerance":      "0.02",
    "port_window_floor":     "30",
    "spare_group_cells":     "11",
    "signal_layers":         "M2-M7",
    "macro_masters":         ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32"],
    "macro_kinds":           ["u_bank", "fakeram_256x128", "u_cross", "fakeram_256x128",
                              "u_own", "fakeram7_64x256", "u_queue", "fakeram7_256x32"],
}


class SettingsError(Exception):
    pass


class Settings:
    """The settings(NAME) values of a settings file, each a word or a list of words, and the defaults
    of any that the file may leave out. Without a file, only the defaults."""

    def __init__(self, path, defaults=None):
        self.path = path
        self.values = {}
        self.lines = {}
        self.defaults = defaults or {}
        if path is None:
            return
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise SettingsError(f"{path} can't be read: {error.strerror}") from None

        number = 0
        while number < len(lines):
            number += 1
            text = lines[number - 1].strip()
            if not text or text.startswith("#"):
                continue
            match = SET_LINE.match(text)
            if not match:
                raise SettingsError(f"{path}:{number}: unparsed line: {text}")
            name, value = match.groups()
            first = number
            if value.startswith("{"):
                body = value[1:]
                # A list may run over several lines up to its closing brace
                while "}" not in body and number < len(lines):
                    number += 1
                    body += "\n" + lines[number - 1]
                if "}" not in body:
                    raise SettingsError(f"{path}:{first}: the list of {name} is never closed")
                inside, _, after = body.partition("}")
                if "{" in inside or after.strip():
                    raise SettingsError(f"{path}:{number}: unparsed list of {name}")
                words = inside.split()
                if any(not WORD.match(word) for word in words):
                    raise SettingsError(f"{path}:{first}: unparsed list of {name}")
                parsed = words
            elif WORD.match(value):
                parsed = value
            else:
                raise SettingsError(f"{path}:{number}: unparsed value of {name}: {value}")
            if name in self.values:
                raise SettingsError(f"{path}:{first}: {name} is set again, after line {self.lines[name]}")
            self.values[name] = parsed
            self.lines[name] = first

    # ------------------------------------------------------------------------
    # Typed access
    # ------------------------------------------------------------------------

    def raw(self, name):
        if name in self.values:
            return self.values[name]
        if name in self.defaults:
            return self.defaults[name]
        raise SettingsError(f"{self.path} sets no {name}")

    def where(self, name):
        if name in self.lines:
            return f"{self.path}:{self.lines[name]}"
        return f"default of {name}"

    def word(self, name):
        value = self.raw(name)
        if isinstance(value, list):
            raise SettingsError(f"{self.where(name)}: {name} is a list, not a single value")
        return value

    def number(self, name):
        value = self.word(name)
        try:
            return float(value)
        except ValueError:
            raise SettingsError(f"{self.where(name)}: {name} is {value}, not a number") from None

    def integer(self, name):
        value = self.number(name)
        if value != int(value):
            raise SettingsError(f"{self.where(name)}: {name} is {value:g}, not a whole number")
        return int(value)

    def words(self, name):
        value = self.raw(name)
        return value if isinstance(value, list) else [value]

    def numbers(self, name, count):
        values = self.words(name)
        if len(values) != count:
            raise SettingsError(f"{self.where(name)}: {name} holds {len(values)} values, not {count}")
        try:
            return [float(value) for value in values]
        except ValueError:
            raise SettingsError(f"{self.where(name)}: {name} holds a value that is not a number") from None

    def rows(self, name, columns):
        values = self.words(name)
        if len(values) % columns:
            raise SettingsError(f"{self.where(name)}: {name} holds {len(values)} words, not rows of {columns}")
        return [tuple(values[start:start + columns]) for start in range(0, len(values), columns)]

    def layer_range(self, name):
        """Lowest and highest metal of a range such as M2-M7."""
        match = re.fullmatch(r"M(\d+)-M(\d+)", self.word(name))
        if not match or int(match.group(1)) > int(match.group(2)):
            raise SettingsError(f"{self.where(name)}: {name} is {self.word(name)}, not a range such as M2-M7")
        return int(match.group(1)), int(match.group(2))


def check_settings(path=None):
    """Settings of a level's own checks, with release 1.1's tolerances and masters where it sets none."""
    return Settings(path, CHECK_DEFAULTS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings", help="stage settings file of a level")
    parser.add_argument("names", nargs="*", help="settings that must be present")
    options = parser.parse_args()
    try:
        settings = Settings(options.settings)
        for name in options.names:
            settings.raw(name)
    except SettingsError as error:
        print(f"FAIL {error}")
        return 1
    for name, value in settings.values.items():
        print(f"{name:18} {' '.join(value) if isinstance(value, list) else value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
