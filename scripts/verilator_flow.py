# Verilator runs of the RTL

import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The kit's clock gate cell is built from primitives, so the bench's latch model of it is used.
CELL_MODEL = os.path.join(REPO, "tb", "scan_shift_cells.sv")


class Flow:
    """Messages, tool runs and sources of one test, each message led by the test's name."""

    def __init__(self, name, timeout):
        self.name = name
        self.timeout = timeout

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        self.say(f"FAIL: {message}")
        sys.exit(1)

    def require(self, tools):
        for tool in tools:
            if shutil.which(tool) is None:
                self.fail(f"{tool} is not installed")

    def sources(self, root):
        """Return the RTL files of design.json under root and the kit's SRAM models."""
        if not os.environ.get("PDK_ROOT"):
            self.fail("PDK_ROOT is not set")
        with open(os.path.join(REPO, "design.json")) as file:
            design = json.load(file)
        memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
        models = [os.path.join(memories, name) for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                                            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        models += [os.path.join(memories, f"{macro}.v") for macro in design["macros"]]
        rtl = [os.path.join(root, path) for path in design["files"]]
        self.exist(rtl + models)
        where = os.path.join(root, "rtl") if os.path.abspath(root) != REPO else "rtl/"
        self.say(f"RTL from {where}, {len(rtl)} files, {len(models)} kit memory models")
        return rtl, models

    def exist(self, paths):
        for path in paths:
            if not os.path.isfile(path):
                self.fail(f"{path} does not exist")

    def run(self, command, log, what):
        self.say(f"{what} ...")
        start = time.time()
        try:
            with open(log, "w") as file:
                result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            self.fail(f"{command[0]} did not finish within {self.timeout} s, see {log}")
        except OSError as error:
            self.fail(f"{command[0]} could not start: {error}")
        if result.returncode != 0:
            self.fail(f"{command[0]} stopped with code {result.returncode}, see {log}")
        self.say(f"{what} done in {time.time() - start:.0f} s")

    def build(self, top, bench, rtl, models, out, jobs):
        """Build the bench with Verilator unless its inputs are unchanged, and return the binary."""
        # The C++ is compiled without optimization, since the lanes' arithmetic makes some 40 MB of it
        # and the runs are short.
        folder = os.path.join(out, "obj")
        command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--top-module", top,
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "-Wno-TIMESCALEMOD", f"-I{REPO}", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "-j", str(jobs),
                   "--Mdir", folder, *bench, *rtl, *models]
        headers = [os.path.join(REPO, "tb", name) for name in ("radio_trigger_harness.svh", "directed_bench.svh")]
        self.exist(bench + headers)
        digest = hashlib.sha256(" ".join(command).encode())
        for path in rtl + models + bench + headers:
            with open(path, "rb") as file:
                digest.update(file.read())
        stamp = os.path.join(folder, "inputs.sha256")
        binary = os.path.join(folder, f"V{top}")
        if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
            self.say(f"simulation is up to date in {folder}")
            return binary
        if os.path.exists(folder):
            shutil.rmtree(folder)
        log = os.path.join(out, "verilator.log")
        self.run(command, log, "building the simulation")
        if not os.path.isfile(binary):
            self.fail(f"verilator left no {binary}, see {log}")
        with open(stamp, "w") as file:
            file.write(digest.hexdigest())
        return binary

    def simulate(self, binary, plusargs, log, shown=None, fatal=True):
        """Run the bench, printing its lines as they come, and stop unless it ends cleanly.

        With shown, only the lines it accepts are printed, indented. With fatal False, a fault is
        returned as a message instead, and None when the bench ended cleanly.
        """
        self.say("simulating ...")
        start = time.time()
        problem = None
        with open(log, "w") as file:
            try:
                process = subprocess.Popen(["timeout", str(self.timeout), binary, *plusargs],
                                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            except OSError as error:
                problem = f"the simulation could not start: {error}"
            else:
                for line in process.stdout:
                    if shown is None:
                        print(line, end="", flush=True)
                    elif shown(line):
                        print(f"  {line}", end="", flush=True)
                    file.write(line)
                process.wait()
                if process.returncode == 124:
                    problem = f"the simulation did not finish within {self.timeout} s, see {log}"
                elif process.returncode != 0:
                    problem = f"the simulation stopped with code {process.returncode}, see {log}"
        if problem is None:
            self.say(f"simulation done in {time.time() - start:.0f} s")
        elif fatal:
            self.fail(problem)
        return problem
