import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "model" / "check_trace.py"

sys.path.insert(0, str(ROOT / "model"))

from check_trace import TraceError, check, main

# a deferral needs posts outside the window, so those cases run with a
# window of four entries to stay short
GOOD = [
    ("ordinary_match", 2048),
    ("wildcards", 2048),
    ("same_edge", 2048),
    ("two_probes_one_post", 2048),
    ("out_of_order", 2048),
    ("deferred_resume", 4),
    ("resume_stream_error", 4),
    ("lite_reset", 2048),
]

# case, window, line of the first failing record
BAD = [
    ("bad_wrong_handle", 2048, 4),
    ("bad_consumed_twice", 2048, 5),
    ("bad_same_edge", 2048, 3),
    ("bad_trailer_overtakes", 2048, 4),
    ("bad_deferred_past_match", 4, 9),
    ("bad_missing_result", 2048, 3),
    ("bad_unparsable", 2048, 3),
    ("bad_result_after_reset", 2048, 4),
    ("bad_post_kept_over_reset", 2048, 5),
    ("bad_transfer_in_reset", 2048, 3),
    ("bad_resume_in_lite_reset", 2048, 3),
    ("bad_resume_deferred_past_match", 4, 12),
    ("bad_deferred_at_bound", 4, 14),
]


def lines(name):
    return (CASES / f"{name}.trace").read_text().splitlines()


@pytest.mark.parametrize("name, window", GOOD)
def test_good_trace_passes(name, window):
    counts = check(lines(name), window)
    assert counts["result"] == counts["probe"] + counts["resume"]


@pytest.mark.parametrize("name, window, line", BAD)
def test_bad_trace_fails_at_its_line(name, window, line):
    with pytest.raises(TraceError) as failure:
        check(lines(name), window)
    assert failure.value.line == line


def test_core_reset_drops_requests_in_flight():
    counts = check(lines("core_reset"))
    assert counts["reset"] == 1
    assert counts["result"] == counts["probe"] + counts["resume"] - 2


def test_command_exit_codes(tmp_path):
    good = subprocess.run([sys.executable, CHECKER, CASES / "out_of_order.trace"], capture_output=True, text=True)
    assert good.returncode == 0
    assert "PASS" in good.stdout

    bad = subprocess.run([sys.executable, CHECKER, CASES / "bad_wrong_handle.trace"], capture_output=True, text=True)
    assert bad.returncode == 1
    assert "line 4" in bad.stderr

    deferral = [sys.executable, CHECKER, "--window", "4", CASES / "deferred_resume.trace"]
    assert subprocess.run(deferral, capture_output=True).returncode == 0

    assert main([str(tmp_path / "absent.log")]) == 2
    with pytest.raises(SystemExit):
        main([])


def test_other_log_lines_are_ignored():
    log = [
        "VCD info: dumpfile wave.fst opened for output.",
        "TRACE post cycle=1 seq=0 match=1 ignore=0 handle=10",
        "bench: reset released",
        "TRACE probe cycle=5 tag=1 match=1 bound=1",
        "TRACE result cycle=11 status=MATCH tag=1 data=10",
    ]
    assert check(log)["result"] == 1


@pytest.mark.parametrize(
    "record",
    [
        "TRACE poll cycle=1",
        "TRACE post cycle=1 seq=0 match=1 ignore=0",
        "TRACE post cycle=1 seq=0 match=1 handle=0 ignore=0",
        "TRACE post cycle=1 seq=0 match=1 ignore=0 handle=1ffffffffffffffff",
        "TRACE probe cycle=1 tag=40000000 match=1 bound=0",
        "TRACE probe cycle=x tag=1 match=1 bound=0",
        "TRACE result cycle=1 status=HIT tag=1 data=0",
        "TRACE reset cycle=1",
        "TRACE reset cycle=1 domain=axi",
        "TRACE",
    ],
)
def test_malformed_record_fails(record):
    with pytest.raises(TraceError) as failure:
        check([record])
    assert failure.value.line == 1


def test_trace_without_results_fails(tmp_path):
    log = tmp_path / "empty.log"
    log.write_text("bench: no trace\n")
    assert main([str(log)]) == 1
