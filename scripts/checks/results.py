"""Result lines and tool runs shared by the project's checks."""
import os
import re
import subprocess
import sys


def pending_reason(path, key):
    """The reason of the row with this key in a pending list, None without one or without a list."""
    if not path:
        return None
    with open(path) as file:
        for line in file:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


class Results:
    def __init__(self, check):
        self.check = check
        self.passed = 0
        self.failed = 0
        self.opened = 0

    def open(self, what, detail, key):
        """A miss that a pending row holds open."""
        print(f"OPEN {self.check} {what}: {detail} [pending {key}]", flush=True)
        self.opened += 1

    def item(self, passed, what, detail=""):
        line = f"{'PASS' if passed else 'FAIL'} {self.check} {what}"
        if detail:
            line += f": {detail}"
        print(line, flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        return passed

    def close(self):
        if self.passed + self.failed + self.opened == 0:
            self.item(False, "result", "nothing was checked")
        print(f"{self.passed} passed, {f'{self.opened} open, ' if self.opened else ''}{self.failed} failed")
        return 1 if self.failed else 0


def need_files(results, paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        results.item(False, "input", f"missing {path}")
    return not missing


def run_logged(command, log_path, timeout, cwd=None):
    """Run a tool with its output in a log; return (return code or None on a time-out, log text)."""
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error}\n")
            code = -1
    with open(log_path, errors="replace") as log:
        return code, log.read()


def last_error(text, lines=5):
    found = [line for line in text.splitlines() if re.search(r"error|syntax|unable|cannot|unknown module", line, re.I)]
    return " | ".join(found[:lines]) or " | ".join(text.splitlines()[-lines:])


def kit_flavours(netlists):
    flavours = set()
    for path in netlists:
        with open(path, errors="replace") as handle:
            flavours.update(re.findall(r"_ASAP7_75t_(R|L|SL)\b", handle.read()))
    return sorted(flavours | {"R"})


def die(results, message):
    results.item(False, "run", message)
    sys.exit(results.close())
