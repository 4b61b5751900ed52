#!/usr/bin/env python3
import re
import sys

CLOSING = re.compile(r"^(.+): (\d+) passed, (\d+) failed$")


# A session whose log is missing or has no closing line counts as one
# failure, because it ended before it could judge anything.
def main():
    name, logs = sys.argv[1], sys.argv[2:]
    passed = 0
    failed = 0
    for log in logs:
        try:
            with open(log, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError:
            print(f"FAIL {log}: missing")
            failed += 1
            continue
        closing = [match for match in map(CLOSING.match, lines) if match]
        if not closing:
            print(f"FAIL {log}: the session ended without a result")
            failed += 1
            continue
        passed += int(closing[-1].group(2))
        failed += int(closing[-1].group(3))
    print(f"{name}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
