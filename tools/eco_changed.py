#!/usr/bin/env python3
import json
import sys

proof_path, proof_exit, points_path, changed_path = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]


def fail(message):
    print(f'eco: FAIL {message}')
    sys.exit(1)


def read(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f'no report from eqcheck at {path} ({error})')


# The proof run exits 1 with every differing point decided. Its list of differences can be cut short, so
# the names come from the sweep of points, whose count must agree with the proof's.
proof = read(proof_path)
if proof_exit == 0:
    fail('eqcheck proves the patched netlist equal to the release: no register changed')
if proof_exit != 1 or proof.get('verdict') != 'NOT-EQUIVALENT':
    fail(f'eqcheck gave no answer (exit {proof_exit}, {proof.get("verdict")}): {proof.get("why")}')
comparison = proof['comparison']
diagnosis = proof.get('diagnosis') or {}
if diagnosis.get('undecided') or diagnosis.get('open') or diagnosis.get('unmatched'):
    fail(f'eqcheck left points undecided: {diagnosis.get("undecided")} undecided, '
         f'open {diagnosis.get("open")}, unmatched {diagnosis.get("unmatched")}')
if comparison['compare_points_compared'] != comparison['compare_points_comparable']:
    fail(f'eqcheck compared {comparison["compare_points_compared"]} of '
         f'{comparison["compare_points_comparable"]} points')
for design in proof['designs']:
    points = design['compare_points']
    if points.get('one_sided') or points.get('open') or points.get('broken'):
        fail(f'the {design["role"]} has points without a partner, such as added registers: {points}')
failing = diagnosis.get('failing_found', len(comparison['differences']))

sweep = read(points_path)
left = [reason for reason in sweep.get('reasons', []) if reason.get('code') == 'points-left']
if len(left) != 1 or len(left[0]['objects']) != left[0]['objects_count']:
    fail(f'the sweep of points lists no complete set of points: {sweep.get("why")}')
registers = set()
for item in left[0]['objects']:
    state, point = item.split(' ', 1)
    if state != 'differs':
        fail(f'point {point} is {state}, not decided')
    if not point.endswith(':data'):
        fail(f'point {point} differs, where only a register\'s data can be rewired')
    registers.add(point[:-len(':data')])
if len(left[0]['objects']) != failing:
    fail(f'the proof finds {failing} differing points and the sweep {len(left[0]["objects"])}')
for difference in comparison['differences']:
    if difference['candidate'] not in {f'{name}:data' for name in registers}:
        fail(f'the proof\'s difference {difference["candidate"]} is not in the sweep')

with open(changed_path, 'w') as handle:
    handle.write(''.join(f'{name}\n' for name in sorted(registers)))
print(f'changed registers ({len(registers)}): ' + ' '.join(sorted(registers)[:20])
      + (' ...' if len(registers) > 20 else ''))
