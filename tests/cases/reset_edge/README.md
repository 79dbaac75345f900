# Edge detector cases

`before_mend.patch` takes rtl/ back to the edge detectors of `pps_in` and `test_mbist_en` as they
were before their mend, commit 52dec7d ("Edge detectors of pps_in and test_mbist_en ignore their
first compare after a sample reset"). It is generated, and you write it again with `make
mend-patches`, which finds the mend by the start of its subject and writes
`git diff 52dec7d 52dec7d^ -- rtl/` under a line that names the commit. Before the mend each
detector's synchronizer and previous-value register reset to 0, so a pin that is high at the
release reads as a rising edge two clocks later.

`run.sh` runs the test on rtl/ and on a copy of rtl/ in the build folder with the patch applied.
`make reset-edge-check` passes only if rtl/ passes and the copy runs every case and fails at least
one of them, so that a build fault on the copy is not taken for a failing test.

| Case | rtl/ | Before the mend |
| --- | --- | --- |
| `pps_in` high through a sample reset | pass | fail: PPS_SEEN 1, PPS flag 1, C = 0 at pair R + 2 |
| `pps_in` first high at R - 1 | pass | fail, as above |
| `pps_in` first high at R | pass | fail, as above |
| `pps_in` first high at R + 1, R + 2, R + 3 | pass | pass |
| `test_mbist_en` high through a sample reset | pass | fail: a run, `test_mbist_done` 5,216 clocks after R |
| `test_mbist_en` first high at R | pass | fail, as above |
| `test_mbist_en` first high at R + 1 | pass | pass |
