"""Check the Liberty views of the ray engine against the flat routed block.

For each corner (SS and FF), tests/views/view_timing.tcl times every port twice
under the same port constraints: once flat, on the block's netlist with the
parasitics that sign-off extracted, and once through the views (the late view
for max, the early view for min). From each port's worst slack it derives the
arc that the view must carry:

    input  setup  setup time at the port          period - setup slack
    input  hold   hold time at the port           - hold slack
    output setup  late clock-to-output            period - setup slack
    output hold   early clock-to-output           hold slack

Each arc of the views must lie within 2 ps or 2% of the flat one. A port with a
path on one side and none on the other fails too, as does a session that
fails or a line that can't be read.

    python3 tests/views/check_view_timing.py --views build/flow/views \
        --netlist build/flow/views/ray_engine.v \
        --spef-dir build/signoff/views/parasitics --out build/views_check/timing
"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PERIODS_PS = {'core_clk': 904.2, 'fabric_clk': 2500.0}
TOLERANCE_PS = 2.0
TOLERANCE_FRACTION = 0.02
CORNERS = ('SS', 'FF')


def run_session(side, corner, args, out_dir):
    """Run one timing session and return the path of its port table."""
    table = os.path.join(out_dir, '%s_%s.txt' % (side, corner))
    log = os.path.join(out_dir, '%s_%s.log' % (side, corner))
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, VIEW_SIDE=side, VIEW_CORNER=corner, VIEW_OUT=table)
    if side == 'flat':
        env['VIEW_NETLIST'] = args.netlist
        env['VIEW_SPEF'] = os.path.join(args.spef_dir, '%s.spef' % corner)
    else:
        lib = os.path.join(args.views, 'ray_engine_%s.lib' % corner.lower())
        early = os.path.join(args.views, 'ray_engine_%s_early.lib' % corner.lower())
        env['VIEW_LIB'] = args.lib.get(corner, lib)
        env['VIEW_EARLY_LIB'] = args.early_lib.get(corner, early)
    command = ['sta', '-no_init', '-no_splash', '-threads', '2', '-exit', 'tests/views/view_timing.tcl']
    with open(log, 'w') as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(table):
        raise RuntimeError('%s session at %s failed (exit %d), see %s' % (side, corner, result.returncode, log))
    return table


def read_table(path):
    """Read PORT CHECK SLACK CLOCK lines into {(port, check): (slack or None, clock)}."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ('setup', 'hold'):
                raise ValueError('%s line %d cannot be read: %r' % (path, number, line))
            port, check, slack, clock = fields
            rows[(port, check)] = (None if slack == 'none' else float(slack), clock)
    if not rows:
        raise ValueError('%s holds no port' % path)
    return rows


def arc_value(direction, check, slack, clock):
    period = PERIODS_PS[clock]
    if direction == 'input':
        return period - slack if check == 'setup' else -slack
    return period - slack if check == 'setup' else slack


def compare(corner, flat, model, directions):
    """Return (report lines, misses, compared count)."""
    lines = []
    misses = 0
    compared = 0
    if set(flat) != set(model):
        raise ValueError('%s: the two sides list different ports' % corner)
    worst = {}
    for key in sorted(flat):
        port, check = key
        flat_slack, flat_clock = flat[key]
        model_slack, model_clock = model[key]
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            lines.append('%s %-22s %-5s MISS path on one side only (flat %s, view %s)'
                         % (corner, port, check, flat_slack, model_slack))
            misses += 1
            continue
        if flat_clock != model_clock:
            lines.append('%s %-22s %-5s MISS clocks differ (flat %s, view %s)'
                         % (corner, port, check, flat_clock, model_clock))
            misses += 1
            continue
        direction = directions[port]
        flat_arc = arc_value(direction, check, flat_slack, flat_clock)
        model_arc = arc_value(direction, check, model_slack, model_clock)
        error = model_arc - flat_arc
        allowed = max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(flat_arc))
        compared += 1
        group = (port.split('[')[0], direction, check)
        if group not in worst or abs(error) > abs(worst[group][2]):
            worst[group] = (port, flat_arc, error, allowed)
        if abs(error) > allowed:
            lines.append('%s %-22s %-5s MISS flat %9.2f ps, view %9.2f ps, error %+7.2f ps, allowed %.2f'
                         % (corner, port, check, flat_arc, model_arc, error, allowed))
            misses += 1
    lines.append('%s worst error of each port group:' % corner)
    for group in sorted(worst):
        port, flat_arc, error, allowed = worst[group]
        lines.append('%s   %-14s %-6s %-5s %-22s flat %9.2f ps  error %+7.2f ps  allowed %.2f'
                     % (corner, group[0], group[1], group[2], port, flat_arc, error, allowed))
    return lines, misses, compared


def directions_of(netlist_port_file):
    directions = {}
    with open(netlist_port_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in ('input', 'output'):
                continue
            if len(fields) == 3:
                high, low = fields[1].strip('[]').split(':')
                for bit in range(int(low), int(high) + 1):
                    directions['%s[%d]' % (fields[2].rstrip(';'), bit)] = fields[0]
            elif len(fields) == 2:
                directions[fields[1].rstrip(';')] = fields[0]
            else:
                raise ValueError('%s: cannot read %r' % (netlist_port_file, line))
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--views', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef-dir', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--lib', action='append', default=[], metavar='CORNER=FILE',
                        help='a late view to check in place of the one in --views')
    parser.add_argument('--early-lib', action='append', default=[], metavar='CORNER=FILE',
                        help='an early view to check in place of the one in --views')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()
    args.lib = dict(item.split('=', 1) for item in args.lib)
    args.early_lib = dict(item.split('=', 1) for item in args.early_lib)

    inputs = [args.netlist, 'tests/views/one_engine.v'] + \
        [os.path.join(args.spef_dir, '%s.spef' % corner) for corner in CORNERS]
    for path in inputs:
        if not os.path.exists(path):
            sys.exit('check_view_timing: FAIL, %s not found' % path)
    os.makedirs(args.out, exist_ok=True)
    directions = directions_of('tests/views/one_engine.v')

    jobs = [(side, corner) for corner in CORNERS for side in ('flat', 'model')]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {job: pool.submit(run_session, job[0], job[1], args, args.out) for job in jobs}
        tables = {}
        for job, future in futures.items():
            try:
                tables[job] = future.result()
            except Exception as error:  # a session that fails is a failed check
                sys.exit('check_view_timing: FAIL, %s' % error)

    report = []
    total_misses = 0
    total_compared = 0
    for corner in CORNERS:
        flat = read_table(tables[('flat', corner)])
        model = read_table(tables[('model', corner)])
        for port, _ in flat:
            if port not in directions:
                sys.exit('check_view_timing: FAIL, port %s is not in tests/views/one_engine.v' % port)
        lines, misses, compared = compare(corner, flat, model, directions)
        report += lines
        total_misses += misses
        total_compared += compared
    verdict = 'PASS' if total_misses == 0 and total_compared > 0 else 'FAIL'
    report.append('check_view_timing: %s, %d arcs compared at SS and FF, %d outside 2 ps or 2%%'
                  % (verdict, total_compared, total_misses))
    with open(os.path.join(args.out, 'report.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
