#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent


def test_ids(pattern):
    suite = unittest.defaultTestLoader.discover(str(HERE), pattern=pattern, top_level_dir=str(HERE))
    ids = []
    pending = [suite]
    while pending:
        item = pending.pop()
        if isinstance(item, unittest.TestSuite):
            pending.extend(item)
        else:
            ids.append(item.id())
    return sorted(ids)


# Each test runs in its own process, which starts its own simulator, so that the tests run side
# by side. A module that cannot be imported shows up as a failed test of the loader.
def run_one(test_id, logs, timeout):
    log_path = logs / f"{test_id}.out"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([sys.executable, "-m", "unittest", "-v", test_id], cwd=HERE, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            passed = result.returncode == 0
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {timeout} s of wall time\n")
            passed = False
    return test_id, passed, time.monotonic() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pattern", default="test_*.py")
    parser.add_argument("--only", nargs="*", default=[])
    arguments = parser.parse_args()

    logs = Path(os.environ.get("RPD_HOST_LOGS", HERE.parents[2] / "build/host-test"))
    logs.mkdir(parents=True, exist_ok=True)
    ids = test_ids(arguments.pattern)
    if arguments.only:
        ids = [test_id for test_id in ids if any(name in test_id for name in arguments.only)]
    if not ids:
        print("host tests: no test found")
        return 1

    failed = []
    jobs = max(1, min(arguments.jobs, len(ids)))
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = [pool.submit(run_one, test_id, logs, arguments.timeout) for test_id in ids]
        for future in concurrent.futures.as_completed(futures):
            test_id, passed, seconds, log_path = future.result()
            print(f"{'PASS' if passed else 'FAIL'} {test_id} ({seconds:.0f} s)", flush=True)
            if not passed:
                failed.append(test_id)
                print("".join(open(log_path, errors="replace").readlines()[-25:]), flush=True)

    print(f"host tests: {len(ids) - len(failed)} of {len(ids)} passed, logs in {logs}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
