import sys

CLOCKS = {"hje_top": ["clk", "reg_clk"]}


def main():
    level, *libraries = sys.argv[1:]
    reset = [item for item in libraries if "=" in item]
    libraries = [item for item in libraries if "=" not in item]
    clocks = CLOCKS.get(level, ["clk"])
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(clocks) + "]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "threads: 4",
        "budget_wall_s: 1800",
    ]
    # A stepping's rewired spare flop has no name that the RTL knows, so its
    # proof starts from a reset of three cycles, which the registered clear
    # needs to reach it.
    if reset:
        lines.append("reset: {" + ", ".join(item.replace("=", ": ") for item in reset) + "}")
        lines.append("reset_cycles: 3")
    # With two clocks the pulse guards would need a timer; the register-port
    # crossing is judged by the sign-off crossing check instead.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
