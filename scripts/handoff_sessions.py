"""Timing sessions of the hand-off checks."""

import math
import os
import shlex
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SESSION_SCRIPT = ROOT / "scripts" / "handoff_timing.tcl"


class Unmeasured(Exception):
    """A session or a figure that could not be read, which fails a check."""


def run_sessions(sessions, jobs):
    """Run each (name, command, environment, log, result) session and
    return the names of those that failed."""

    def run(session):
        name, command, environment, log, result = session
        env = dict(os.environ)
        env.update(environment)
        env["OUT_FILE"] = str(result)
        if result.exists():
            result.unlink()
        print(f"running {name}, log {log}", flush=True)
        started = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command) + [str(SESSION_SCRIPT)], cwd=ROOT, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        print(f"finished {name}: exit {status} after {time.time() - started:.0f} s", flush=True)
        return name if status != 0 or not result.is_file() else None

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return [name for name in pool.map(run, sessions) if name]


def slack(text):
    """A slack in ps; INF where no path is timed."""
    if text.strip().upper() in ("INF", "1E+30", "1.0E30"):
        return math.inf
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def read_result(path):
    """({'setup': ps, 'hold': ps}, {port: (direction, setup, hold)}) of one session."""
    worst = {}
    ports = {}
    if not Path(path).is_file():
        raise Unmeasured(f"{path} not written")
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = slack(fields[2])
        elif fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
        else:
            raise Unmeasured(f"{path}: cannot read the line {line!r}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise Unmeasured(f"{path} lacks the worst slacks or the ports")
    return worst, ports
