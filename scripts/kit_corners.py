"""Names of the kit's Liberty and of the sign-off parasitics at each corner, for the project's own timing checks."""

import glob
from pathlib import Path

# the SRAMs' fast view is characterized at -55 C; the monitor and engine views go by the corner's short name
CORNERS = {
    "slow": {"cells": "sg13g2_stdcell_slow_1p08V_125C.lib", "sram": "slow_1p08V_125C", "spef": "slow_1p08V_125C",
             "view": "slow", "other": "fast"},
    "typ": {"cells": "sg13g2_stdcell_typ_1p20V_25C.lib", "sram": "typ_1p20V_25C", "spef": "typ_1p20V_25C",
            "view": "typ", "other": None},
    "fast": {"cells": "sg13g2_stdcell_fast_1p32V_m40C.lib", "sram": "fast_1p32V_m55C", "spef": "fast_1p32V_m40C",
             "view": "fast", "other": "slow"},
}


def pick_spef(candidates, corner, netlist):
    """For the first candidate pattern ({corner} for the corner, a glob for several runs, globs joined by | pooled) that
    matches a SPEF not older than the level's netlist, the newest such SPEF; None where none does."""
    written = Path(netlist).stat().st_mtime
    for pattern in candidates:
        found = [path for alternative in pattern.split("|")
                 for path in glob.glob(alternative.format(corner=CORNERS[corner]["spef"]))
                 if Path(path).is_file() and Path(path).stat().st_mtime >= written]
        if found:
            return Path(max(found, key=lambda path: Path(path).stat().st_mtime))
    return None


def corner_libs(corner, lib_dir, patterns):
    """The kit's cell Liberty of the corner, then each pattern with {sram} and {view} filled in."""
    setting = CORNERS[corner]
    return [Path(lib_dir) / setting["cells"]] + [Path(pattern.format(**setting)) for pattern in patterns]
