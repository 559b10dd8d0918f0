# =============================================================================
# verdict.py : item lines and miss count of a check
# =============================================================================


class Check:
    def __init__(self, width=14):
        self.misses = 0
        self.width = width

    def item(self, name, passed, text):
        verdict = "pass" if passed else "FAIL"
        if not passed:
            self.misses += 1
        print(f"{verdict}  {name:<{self.width}} {text}", flush=True)

    def note(self, text):
        print(f"note  {text}", flush=True)
