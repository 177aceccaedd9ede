import sys
import traceback

from readers import InputError


class Checklist:
    def __init__(self, name):
        self.name = name
        self.failed = []
        self.count = 0

    def rule(self, rule, passed, figure):
        self.count += 1
        print(f"{'PASS' if passed else 'FAIL'}  {rule}: {figure}", flush=True)
        if not passed:
            self.failed.append(rule)
        return passed

    def listed_rule(self, rule, passed, figure, listing):
        # a miss that signoff/pending lists is shown but does not fail the check
        if passed or not listing:
            return self.rule(rule, passed, figure)
        self.count += 1
        print(f"MISS  {rule}: {figure} (listed in signoff/pending: {listing})", flush=True)
        return passed

    def note(self, text):
        print(f"      {text}", flush=True)

    def finish(self):
        if self.count == 0:
            print(f"FAIL  {self.name}: no rule was checked")
            return 1
        if self.failed:
            print(f"{self.name}: FAIL ({len(self.failed)} of {self.count} rules: "
                  f"{', '.join(self.failed)})")
            return 1
        print(f"{self.name}: PASS ({self.count} rules)")
        return 0


def run(name, main):
    checklist = Checklist(name)
    try:
        main(checklist)
    except InputError as error:
        checklist.rule("input", False, str(error))
    except Exception:
        traceback.print_exc()
        checklist.rule("crash", False, "the check stopped on an error (traceback above)")
    sys.exit(checklist.finish())
