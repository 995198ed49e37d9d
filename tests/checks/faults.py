"""Shared steps of the bad-input tests: run a check, and require that it fails with a given message."""
import re
import subprocess
import sys


class Outcome:
    def __init__(self):
        self.misses = []

    def expect_failure(self, name, command, patterns, cwd=None):
        """Runs a command that must exit non-zero and print every pattern."""
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
        output = result.stdout + result.stderr
        missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
        if result.returncode == 0:
            self.misses.append(f"{name}: the check passed")
        elif missing:
            self.misses.append(f"{name}: the check failed without {', '.join(missing)}")
        if result.returncode == 0 or missing:
            print(output[-3000:])
        print(f"{name}: {'missed' if result.returncode == 0 or missing else 'failed as expected'}")

    def finish(self, test):
        for miss in self.misses:
            print(f"{test}: {miss}")
        if self.misses:
            print(f"{test}: FAIL, {len(self.misses)} bad inputs passed or failed for another reason")
            sys.exit(1)
        print(f"{test}: PASS, every bad input failed its check")
