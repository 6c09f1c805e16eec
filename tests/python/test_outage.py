# Credit outage budget checks

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(__file__), '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'doc', 'derivations'))

import outage  # noqa: E402

# Stated figures that the derivation does not reach, each a known issue
LISTED_MISSES = set()


def test_stated_figures_fail_only_as_listed():
    result = subprocess.run([sys.executable, 'doc/derivations/outage.py', '--check'], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith(('PASS ', 'FAIL '))]
    assert len(lines) == len(outage.CLAIMS), result.stdout + result.stderr
    failing = {line[5:].split(':')[0] for line in lines if line.startswith('FAIL ')}
    assert failing == LISTED_MISSES, result.stdout
    assert result.returncode == (1 if failing else 0)


def test_check_refuses_a_planted_figure():
    held, demand, spare = outage.connector_case()
    planted = [('one outage, planted', 'ride', 120.0), ('two pulls, planted', 'need 10 check', 110.0),
               ('two outages, rounded up', 'ride_two', 58.3)]
    assert outage.check_claims(planted, held, demand, spare) == ['one outage, planted', 'two pulls, planted',
                                                                 'two outages, rounded up']
