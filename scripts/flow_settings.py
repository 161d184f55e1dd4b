"""Reads the "set NAME VALUE" lines of the flow's settings file."""

import re


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            line = line.split(";#")[0].split("#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if not match:
                continue
            name, value = match.groups()
            value = value.strip()
            if value.startswith("{"):
                settings[name] = value.strip("{}").split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings
