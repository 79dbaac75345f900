# Lint cases

`make lint-check` runs the lint (`scripts/lint`) on rtl/ and on copies of rtl/ in the build folder
with these patches applied in the order given. Each case passes when the lint's closing line is the
one expected.

| Case | Patches | Closing line of the lint |
| --- | --- | --- |
| rtl | none | `lint: PASS` |
| before_mend | `before_mend.patch` | `lint: FAIL: 2 waivers of SYNCASYNCNET in rtl/` |
| before_mend_unwaived | `before_mend.patch`, `unwaived.patch` | `lint: FAIL: 1 SYNCASYNCNET report` |
| before_mend_blanket | `before_mend.patch`, `blanket.patch` | `lint: FAIL: 1 SYNCASYNCNET report` |
| waiver | `waiver.patch` | `lint: FAIL: 2 waivers of SYNCASYNCNET in rtl/` |
| syntax_error | `syntax_error.patch` | `lint: FAIL: verilator stopped with code 1, 2 errors` |
| silent_tool | none, with `true` run in place of Verilator | `lint: FAIL: nothing in the output could be read` |

`before_mend.patch` takes rtl/ back to the APB bridge before its mend, commit 0e7cda4 ("APB bridge:
the sample reset state reaches the responses through a synchronizer"), in which the bridge read its
asynchronously asserted sample reset as data and waived the warning with a lint_off and lint_on
pair. It is generated, and you write it again with `make mend-patches`, which finds the mend by the
start of its subject and writes `git diff 0e7cda4 0e7cda4^ -- rtl/` under a line that names the
commit. The other patches were written by hand.

Without its pragmas the bridge before its mend gives one SYNCASYNCNET report, on the APB copy of the
sample reset. Pragmas that name no rule do not hide it, because they cover the lint group of
warnings alone, so the lint refuses only pragmas that name SYNCASYNCNET or a pattern that matches
it.
