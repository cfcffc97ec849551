#!/usr/bin/env python3
"""Writes the excerpt of a release run: the sign-off summary and the own
checks' summary lines of a whole run (make signoff), then the sign-off summary
of the release run on the same build.

    scripts/signoff_excerpt.py RUN COMMIT WHOLE_LOG RELEASE_LOG BUILD_PATH > runs/FILE.txt

BUILD_PATH is the build folder's absolute path, shown as "build" in the
excerpt. Fails when a log has no SIGNOFF line or no exit status.
"""
import re
import sys

run, commit, whole_path, release_path, build = sys.argv[1:]
whole = open(whole_path).read().split('\n')
release = open(release_path).read().split('\n')

SIGNOFF_LINE = re.compile(r'^(signoff \d|(PASS|FAIL|N/A) +[a-z]+ {2,}|figures: bench_|SIGNOFF )')
NOTE_LINE = re.compile(r'^ +note: (all|default|control|seed \d+): set aside|^ +note: survivor ')
OWN_LINE = re.compile(
    r'^(PASS (outline|utilization|settings|macro_count|macro_facing|keepout|rows|pin_sides|feedthrough|'
    r'signal_layers|scan_swap|scan_chains|clk |pclk |clock pin)|check_floorplan:|SCAN PASS|RESET X PASS|'
    r'gate enables:|feedthrough:|bus_plan:|port_budget:|check_views:|census: (hold|rebuffer) total|'
    r'PASS: SLVT share|counter mutants:|gating check:|gating controls:|[a-z0-9_]+ +caught +\d+ errors of|'
    r'[a-z0-9_]+ +(equivalent|differs) +[a-z0-9_]+ +(equivalent|differs)|gatesim starts:)')


def local(line):
    return line.replace(build, 'build')


def signoff_block(lines):
    return [local(line) for line in lines if SIGNOFF_LINE.match(line) or NOTE_LINE.match(line)]


def status(lines, name):
    codes = [line for line in lines if line.startswith('rc=')]
    if not codes:
        sys.exit(f'signoff_excerpt: {name} has no exit status')
    return codes[-1][3:]


ends = [index for index, line in enumerate(whole) if line.startswith('SIGNOFF ')]
if not ends or not any(line.startswith('SIGNOFF ') for line in release):
    sys.exit('signoff_excerpt: a log has no SIGNOFF line')
end = ends[0]
# The SLVT share of the synthesized netlist comes before the sign-off run.
own = [local(line) for line in whole[end + 1:] if OWN_LINE.match(line)]

print(f"Excerpt of run {run} on a clean checkout of {commit} with an empty build folder and no other run "
      "on the machine: make signoff THREADS=8, then signoff run signoff/axbridge_tlb.toml --release -j 8 "
      "--out build/signoff_release on the same build. Lines copied from the run's logs by "
      "scripts/signoff_excerpt.py (the build folder's absolute path is shown as build); each block says "
      "what it holds.")
print()
print('Whole run (make signoff), sign-off summary:')
print()
print('\n'.join(signoff_block(whole[:end + 1])))
print()
print('Whole run, own checks (summary lines):')
print()
print('\n'.join(own))
print(f'MAKE_SIGNOFF_RC={status(whole, whole_path)}')
print()
print('Release run on the same build:')
print()
print('\n'.join(signoff_block(release)))
print(f'RELEASE_RC={status(release, release_path)}')
