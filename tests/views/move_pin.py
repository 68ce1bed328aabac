"""Write a deliberately wrong copy of a LEF abstract with one pin moved.

The bad input of the abstract check (make check-views): the pin's rectangles
move along the block's edge by the given distance, and the check must fail.
    python3 tests/views/move_pin.py IN.lef OUT.lef PIN DY_UM
"""

import re
import sys


def main():
    source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    inside = False
    moved = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            if re.match(r'\s*PIN\s+%s\s*$' % re.escape(pin), line):
                inside = True
            elif inside and re.match(r'\s*END\s+%s\s*$' % re.escape(pin), line):
                inside = False
            match = re.match(r'(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$', line)
            if inside and match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[1:5])
                line = '%s%.3f %.3f %.3f %.3f%s\n' % (match.group(1), x1, y1 + shift, x2, y2 + shift, match.group(6))
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit('move_pin: pin %s has no rectangle in %s' % (pin, source))
    with open(target, 'w') as handle:
        handle.writelines(lines)
    print('move_pin: moved %d rectangles of %s by %.3f um in y' % (moved, pin, shift))


if __name__ == '__main__':
    main()
