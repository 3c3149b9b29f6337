# Mutant equivalence proofs

import argparse
import pathlib
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
CELLS = ROOT / "tests/unit/kit_cells.sv"


@dataclass
class Proof:
    name: str
    mutant: str
    module: str
    source: str
    edits: list
    miter: str
    top: str
    files: list
    breaks: list = field(default_factory=list)
    gold_edits: list = field(default_factory=list)
    assumed: bool = False
    induction: int = 0
    patch: str = ""


def rtl(*names):
    return [f"rtl/{name}" for name in names]


# Lost resets take their D function at every edge, as in the sign-off command's mutants.
# The register that the mutant no longer resets starts from any value: until its first clock edge it
# shows a port of its own, which the miter drives from a free input, so that the proof covers a
# power-up state that the reset never clears as well as a reset in mid-operation, which the miter's
# free reset pin gives.
def lost_reset_block(register, width, next_value):
    bits = f"[{width - 1}:0] " if width > 1 else ""
    return f"""  logic {bits}{register}_state;
  logic {register}_clocked;

  always_ff @(posedge clk) begin
    {register}_clocked <= 1'b1;
{next_value}  end

  assign {register} = {register}_clocked ? {register}_state : {register}_power_up;
"""


def power_up_port(clock_line, register, width):
    bits = f"[{width - 1}:0] " if width > 1 else ""
    declaration = f"  input  logic {bits}{register}_power_up,\n"
    return (clock_line, declaration + clock_line, 1)


FLUSH_TAIL_RESET = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_tail <= '0;
    end else begin
      flush_tail <= {flush_tail[0], flush};
    end
  end
"""
FLUSH_TAIL_PORT = power_up_port("  input  logic clk,\n", "flush_tail", 2)

FLUSH_TAIL = Proof(
    name="flush_tail",
    mutant="rtl/fec_channel_clock.sv:90: u_clock.flush_tail is never reset",
    module="fec_channel_clock",
    source="rtl/fec_channel_clock.sv",
    edits=[FLUSH_TAIL_PORT,
           (FLUSH_TAIL_RESET, lost_reset_block("flush_tail", 2, "    flush_tail_state <= {flush_tail[0], flush};\n"), 1)],
    breaks=[FLUSH_TAIL_PORT,
            (FLUSH_TAIL_RESET, lost_reset_block("flush_tail", 2, "    flush_tail_state <= 2'b00;\n"), 1)],
    miter="channel_clock_miter.sv",
    top="channel_clock_miter",
    files=rtl("fec_pkg.sv", "fec_clock_gate.sv", "fec_channel_clock.sv"),
)

SLIP_REMOVED = [power_up_port("  input  logic        clk,\n", "slip", 1),
                ("      slip <= 1'b0;\n", "", 2),
                ("      slip <= slip_now;\n", "", 1)]
SLIP_PLACE = "  // Write whole words into the backtrack buffer\n"

SLIP = Proof(
    name="slip",
    mutant="rtl/fec_depuncture.sv:86: u_depuncture.slip is never reset",
    module="fec_depuncture",
    source="rtl/fec_depuncture.sv",
    edits=SLIP_REMOVED + [(SLIP_PLACE, lost_reset_block("slip", 1, """    if (flush) begin
      slip_state <= 1'b0;
    end else begin
      slip_state <= slip_now;
    end
""") + "\n" + SLIP_PLACE, 1)],
    breaks=SLIP_REMOVED + [(SLIP_PLACE, lost_reset_block("slip", 1, "    slip_state <= 1'b0;\n") + "\n" + SLIP_PLACE, 1)],
    miter="depuncture_miter.sv",
    top="depuncture_miter",
    files=rtl("fec_pkg.sv", "fec_reset_sync.sv", "fec_clock_gate.sv", "fec_channel_clock.sv",
              "fec_depuncture.sv"),
)

OB_READY_REMOVED = [power_up_port("  input  logic                    clk,\n", "ob_ready", 1),
                    ("      ob_ready <= 1'b0;\n", "", 1),
                    ("      ob_ready <= count_next != 5'(DEPTH);\n", "", 1)]
OB_READY_PLACE = "  // Clock each FIFO entry only when it is written\n"

OB_READY = Proof(
    name="ob_ready",
    mutant="rtl/fec_output.sv:125: u_output.ob_ready is never reset",
    module="fec_output",
    source="rtl/fec_output.sv",
    edits=OB_READY_REMOVED + [(OB_READY_PLACE, lost_reset_block("ob_ready", 1, """    ob_ready_state <= count_next != 5'(DEPTH);
""") + "\n" + OB_READY_PLACE, 1)],
    breaks=OB_READY_REMOVED + [(OB_READY_PLACE, lost_reset_block("ob_ready", 1, "    ob_ready_state <= 1'b1;\n")
                                + "\n" + OB_READY_PLACE, 1)],
    miter="output_miter.sv",
    top="output_miter",
    files=rtl("fec_pkg.sv", "fec_clock_gate.sv", "fec_clock_mux.sv", "fec_reset_sync.sv", "fec_clock_reset.sv",
              "fec_output.sv"),
)

# The output stage's proof takes ob_valid as low in reset and up to the first edge after it; this
# proves that of the decoder, whose copy is left unchanged.
OB_VALID = Proof(
    name="ob_valid",
    mutant="rtl/fec_rs_decoder.sv: ob_valid low in reset and up to the first edge after the release "
           "(the output stage's proof rests on it)",
    module="fec_rs_decoder",
    source="rtl/fec_rs_decoder.sv",
    edits=[],
    breaks=[("      queue_count <= '0;\n", "", 1)],
    miter="decoder_valid_check.sv",
    top="decoder_valid_check",
    files=rtl("fec_pkg.sv", "fec_gf_pkg.sv", "fec_clock_gate.sv", "fec_rs_decoder.sv"),
)

# The node update assigns cand_metric beside every other register, so the mutant gives cand_metric
# a block of its own with the same chain of conditions, jumping replaced by 0. The first proof keeps
# jumping and shows that the split alone changes nothing.
CAND_METRIC_BLOCK = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_metric <= '0;
    end else if (flush) begin
    end else if (overflow) begin
    end else if (JUMPING) begin
    end else if (realign) begin
    end else if (walk_step || step_forward) begin
      cand_metric <= forward_node[8:0];
    end else if (STEP_BACK) begin
      cand_metric <= back_other;
    end
  end

  // Retire the origin once the guard has passed it
"""


def cand_metric_edits(jumping, step_back="step_back"):
    block = CAND_METRIC_BLOCK.replace("JUMPING", jumping).replace("STEP_BACK", step_back)
    return [("      cand_metric <= '0;\n", "", 1),
            ("      cand_metric <= forward_node[8:0];\n", "", 1),
            ("      cand_metric <= back_other;\n", "", 1),
            ("  // Retire the origin once the guard has passed it\n", block, 1)]


CAND_METRIC_SPLIT = Proof(
    name="cand_metric_split",
    mutant="rtl/fec_fano.sv: cand_metric in a block of its own, no mutant (check of the split)",
    module="fec_fano",
    source="rtl/fec_fano.sv",
    edits=cand_metric_edits("jumping"),
    breaks=cand_metric_edits("jumping", "1'b0"),
    miter="fano_miter.sv",
    top="fano_miter",
    files=rtl("fec_pkg.sv", "fec_fano.sv"),
)

# Bring jumping && searching out of a copy of the decoder, with no other change
PROBE = [("  input  logic        clk,\n", "  output logic        jumping_searching,\n  input  logic        clk,\n", 1),
         ("\nendmodule", "\n  assign jumping_searching = jumping && searching;\n\nendmodule", 1)]

JUMPING = Proof(
    name="jumping",
    mutant="rtl/fec_fano.sv:254: u_fano.jumping stuck at 0 as the condition of 'if (jump_done) begin', "
           "in the logic of u_fano.cand_metric",
    module="fec_fano",
    source="rtl/fec_fano.sv",
    edits=cand_metric_edits("1'b0") + PROBE,
    breaks=[(old, new.replace("cand_metric <= forward_node[8:0];", "cand_metric <= 9'sd0;"), count)
            for old, new, count in cand_metric_edits("1'b0")] + PROBE,
    gold_edits=PROBE,
    assumed=True,
    miter="fano_jump_miter.sv",
    top="fano_jump_miter",
    files=rtl("fec_pkg.sv"),
)

# The mutant changes cand_metric only while jumping and searching are both high; this proves that
# the decoder never gets there, with the two brought out of an otherwise unchanged copy.
JUMPING_IDLE = Proof(
    name="jumping_idle",
    mutant="rtl/fec_fano.sv: jumping and searching never high together (the jumping mutant's only effect)",
    module="fec_fano",
    source="rtl/fec_fano.sv",
    edits=[("  input  logic        clk,\n", "  output logic        jumping_searching,\n  input  logic        clk,\n", 1),
           ("\nendmodule", "\n  assign jumping_searching = jumping && searching;\n\nendmodule", 1)],
    breaks=[("  input  logic        clk,\n", "  output logic        jumping_searching,\n  input  logic        clk,\n", 1),
            ("\nendmodule", "\n  assign jumping_searching = jumping && !searching;\n\nendmodule", 1)],
    miter="fano_jump_check.sv",
    top="fano_jump_check",
    files=rtl("fec_pkg.sv", "fec_fano.sv"),
)

# The path memory stays enabled in every cycle without a fill or a spill, so it reads the word at the
# held address. The miter adds a model of the memory port, whose read word both copies share, and
# holds test_mode low.
PM_ENABLE_LINE = "      pm_enable <= fill_granted || spill_granted || span_granted || output_granted;\n"

PM_ENABLE = Proof(
    name="pm_enable",
    mutant="rtl/fec_path_window.sv:516: 'fill_granted || spill_granted' stuck at 1 in "
           "'fill_granted || spill_granted || span_granted', in the logic of u_window.pm_enable",
    module="fec_path_window",
    source="rtl/fec_path_window.sv",
    edits=[(PM_ENABLE_LINE, PM_ENABLE_LINE.replace("fill_granted || spill_granted", "1'b1"), 1)],
    breaks=[(PM_ENABLE_LINE, PM_ENABLE_LINE.replace("fill_granted || spill_granted", "1'b0"), 1)],
    miter="path_window_miter.sv",
    top="path_window_miter",
    files=rtl("fec_pkg.sv", "fec_path_window.sv"),
    induction=12,
)

# With test_mode high the wrapper holds the macro off, so no output can change through the memory,
# and the break inverts a word that the output reader lands instead
OUTPUT_LAND_LINE = "        output_word <= pm_data;\n"
OUTPUT_LAND_BREAK = [(OUTPUT_LAND_LINE, OUTPUT_LAND_LINE.replace("<= pm_data", "<= ~pm_data"), 1)]

PM_ENABLE_TEST = Proof(
    name="pm_enable_test",
    mutant=PM_ENABLE.mutant + ", test_mode high",
    module="fec_path_window",
    source="rtl/fec_path_window.sv",
    edits=PM_ENABLE.edits,
    breaks=OUTPUT_LAND_BREAK,
    miter="path_window_miter.sv",
    top="path_window_test_miter",
    files=rtl("fec_pkg.sv", "fec_path_window.sv"),
    induction=12,
)

# The same on the ECO's window, whose patch changes only the span queue
ECO_PATCH = "eco/erase_ahead/rtl.patch"

PM_ENABLE_ECO = Proof(
    name="pm_enable_eco",
    mutant=PM_ENABLE.mutant + f", with {ECO_PATCH} applied",
    module="fec_path_window",
    source="rtl/fec_path_window.sv",
    edits=PM_ENABLE.edits,
    breaks=PM_ENABLE.breaks,
    miter="path_window_miter.sv",
    top="path_window_miter",
    files=rtl("fec_pkg.sv"),
    induction=12,
    patch=ECO_PATCH,
)

PM_ENABLE_ECO_TEST = Proof(
    name="pm_enable_eco_test",
    mutant=PM_ENABLE_ECO.mutant + ", test_mode high",
    module="fec_path_window",
    source="rtl/fec_path_window.sv",
    edits=PM_ENABLE.edits,
    breaks=OUTPUT_LAND_BREAK,
    miter="path_window_miter.sv",
    top="path_window_test_miter",
    files=rtl("fec_pkg.sv"),
    induction=12,
    patch=ECO_PATCH,
)

PROOFS = [FLUSH_TAIL, SLIP, OB_VALID, OB_READY, CAND_METRIC_SPLIT, JUMPING_IDLE, JUMPING,
          PM_ENABLE, PM_ENABLE_TEST, PM_ENABLE_ECO, PM_ENABLE_ECO_TEST]


def make_copy(proof, edits, out, suffix):
    if proof.patch:
        # Apply the ECO's patch to a copy of the frozen source
        result = subprocess.run(["patch", "-p1", "--silent", "--output=-", proof.source, proof.patch],
                                cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"{proof.name}: {proof.patch} does not apply to {proof.source}")
        text = result.stdout
    else:
        text = (ROOT / proof.source).read_text()
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            raise SystemExit(f"{proof.name}: edit text found {found} times in {proof.source}, expected {count}")
        text = text.replace(old, new)
    text, renamed = re.subn(rf"^module {proof.module}\b", f"module {proof.module}{suffix}", text, flags=re.M)
    if renamed != 1:
        raise SystemExit(f"{proof.name}: module {proof.module} not found in {proof.source}")
    out.write_text(text)


def run(command, log, cwd, limit):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            handle.write(f"\ntime limit of {limit} s reached\n")
            return None
    return result.returncode


def prove(proof, work, broken, limit):
    work.mkdir(parents=True, exist_ok=True)
    mutant = work / "mutant.sv"
    make_copy(proof, proof.breaks if broken else proof.edits, mutant, "_mutant")
    sources = [str(ROOT / name) for name in proof.files] + [str(CELLS), str(mutant)]
    if proof.gold_edits or proof.patch:
        gold = work / "gold.sv"
        make_copy(proof, proof.gold_edits, gold, "")
        sources.append(str(gold))

    # Flatten both copies and model every clock and latch in one global step
    # The RTL's own assertions are left out, so that only the miter's comparison is proved. Every
    # register starts at zero and every undefined value is 0 in both copies, as in the sign-off
    # command's own proofs, and the miter applies a reset before the first edge and a free reset pin
    # after it. A lost-reset mutant's own register is the exception, with its power-up value free.
    script = work / "miter.ys"
    script.write_text("\n".join([
        "read_slang --ignore-assertions " + " ".join(sources),
        f"read_verilog -sv -formal {HERE / proof.miter}",
        f"hierarchy -top {proof.top}",
        "proc",
        "chformal -remove -cover" if proof.assumed else "chformal -remove -assume -cover",
        "flatten",
        "opt_clean -purge",
        "setundef -zero",
        "setundef -undriven -zero w:* i:* %d",
        "opt_clean",
        "clk2fflogic",
        "dffunmap",
        "opt_clean",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean -purge",
        "setundef -zero",
        "setundef -undriven -zero w:* i:* %d",
        "setundef -zero -init",
        "write_aiger -zinit miter.aig",
        "",
    ]))
    if run(["yosys", "-q", "-l", "yosys.log", "-s", "miter.ys"], work / "yosys.run", work, limit) != 0:
        return "ERROR", "yosys failed, see yosys.log"

    # Merge the registers that both copies share, then prove what is left
    start = time.monotonic()
    # An assumption of the miter is its last output, which scorr takes as a constraint and fold
    # then moves into the property.
    if proof.assumed:
        abc = "read_aiger miter.aig; print_stats; strash; scorr -c -C 5000; fold; print_stats; write_aiger reduced.aig"
    else:
        abc = ("read_aiger miter.aig; print_stats; strash; scleanup; &get; &scorr -C 5000; &put; print_stats; "
               "write_aiger reduced.aig")
    if run(["yosys-abc", "-c", abc], work / "scorr.log", work, limit) != 0:
        return "ERROR", "abc failed, see scorr.log"
    stats = re.findall(r"lat =\s*(\d+)", (work / "scorr.log").read_text())
    latches = int(stats[-1]) if stats else -1
    remaining = max(10, int(limit - (time.monotonic() - start)))
    if latches == 0:
        command = "read_aiger reduced.aig; dprove"
    elif proof.induction:
        # A miter that toggles its own clock takes two steps a cycle, so induct over several cycles
        command = f"read_aiger reduced.aig; dprove -F {proof.induction} -T {remaining}"
    else:
        command = f"read_aiger reduced.aig; pdr -T {remaining}"
    if run(["yosys-abc", "-c", command], work / "prove.log", work, remaining + 30) is None:
        return "UNDECIDED", f"no verdict within {limit} s"
    text = (work / "prove.log").read_text()
    seconds = time.monotonic() - start
    if re.search(r"Networks are equivalent|Property proved|^UNSATISFIABLE", text, re.M):
        return "PROVED", f"{latches} registers left after merging, {seconds:.1f} s"
    if re.search(r"not equivalent|was asserted|Property DISPROVED", text):
        return "DIFFERS", f"the miter's assertion fails, see {work.name}/prove.log"
    return "UNDECIDED", f"no verdict, see {work.name}/prove.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/formal/mutants"))
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="prove a mutant that the bench catches instead, which must fail")
    parser.add_argument("--limit", type=int, default=1200, help="seconds per proof")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    proofs = [p for p in PROOFS if not args.names or p.name in args.names]
    passed = 0
    failed = 0
    for proof in proofs:
        label = "a mutant that changes an output, in place of: " if args.broken else ""
        print(f"proof {proof.name}: {label}{proof.mutant}", flush=True)
        verdict, detail = prove(proof, pathlib.Path(args.out).resolve() / proof.name, args.broken, args.limit)
        print(f"proof {proof.name}: {verdict} ({detail})", flush=True)
        if verdict == "PROVED":
            passed += 1
        else:
            failed += 1
    print(f"mutant proofs: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
