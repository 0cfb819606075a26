import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

CASES = Path(__file__).resolve().parents[1] / "cases" / "top"


@pytest.mark.parametrize("case", ["smoke", "dr6_crc_errors", "dr10_sync_during_load", "dr22_late_front_end",
                                  "dr29_stop_in_history", "dr29_rejoin_after_stop",
                                  "dr23_missed_sync_marker", "pingstore_ping_not_held", "link_lock_weight",
                                  "link_zero_before_first_sync"])
def test_committed_case_matches_model(case, tmp_path):
    subprocess.run([sys.executable, str(CASES / "generate.py"), "--out", str(tmp_path), case],
                   check=True, capture_output=True)
    for name in ("config.txt", "stimulus.bin", "expected.bin"):
        assert filecmp.cmp(tmp_path / case / name, CASES / case / name, shallow=False), name
