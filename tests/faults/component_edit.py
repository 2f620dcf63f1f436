# Placement edit of one component in a DEF, shared by the planted-fault scripts
"""The placed or fixed component of a given name is copied with its
position and orientation passed through an edit; every other line is
copied as it stands.
"""

import re

COMPONENT = re.compile(r"^(\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;\s*)$")


def edit_component(source, target, name, edit):
    """Write SOURCE to TARGET with edit(x, y, orientation), which returns the
    new triple, applied to component NAME (escapes ignored). Returns the old
    triple, or None when no such component stands in SOURCE."""
    found = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            match = COMPONENT.match(line)
            if match and found is None and match.group(2).replace("\\", "") == name:
                found = (int(match.group(3)), int(match.group(4)), match.group(6))
                x, y, orientation = edit(*found)
                line = f"{match.group(1)}{x} {y}{match.group(5)}{orientation}{match.group(7)}"
            out.write(line)
    return found
