"""Write the [frozen] table of the output-status sign-off from what the ECO removed.

The table keeps the start's ports, pins, their order, the outline, the placement of every start cell and the clock
tree. Its exceptions are the new registers and their clock buffers, by pattern, every start cell that the change set
removed, by name, as the ECO's removed_cells.txt lists them, and the start registers that the skew stage clocks
later, as its skew_registers.txt lists them. The table is printed for
signoff/mltc_top_output_status.toml, between the markers that the file carries, and --check compares it with the
table in that file.
"""
import argparse
import sys

BEGIN = '# [frozen] written by flow/eco/output_status/frozen_table.py; do not edit by hand'
END = '# end of the table written by flow/eco/output_status/frozen_table.py'

HEADER = '''# The ECO starts from the signed-off top and changes only the cells and wires that the change set and its repair
# need. Ports, pin shapes and their order and the outline stay. Every start cell keeps its place and its size, and
# the clock tree keeps its cells, places and sinks, but for the exceptions below.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Registers that the change adds, the new sinks of the tree: the counters and the sticky bit of OUTPUT_STATUS.
  "u_status.stall_count*", "u_status.wait_count*", "u_status.stall_sticky*",
  # Clock buffers that the ECO adds below tree nets for the new registers, and those ahead of them that clock the
  # wait counter later.
  "eco_output_status_leaf*", "eco_output_status_delay*",
  # Gates of the base netlist that the patched netlist no longer has, as the change set lists them: the APB
  # slave's address decode and the register port's decode and read multiplexer, which synthesis mapped afresh.
'''

SKEWED = '''  # Start registers of the output stage whose setup the new wires' coupling took under the goal, each clocked
  # later by one buffer, as the base ECO clocks its late registers.
'''

FOOTER = '''reason = "The change set adds the counters of OUTPUT_STATUS with their clock buffers and takes away the base gates that the patched netlist replaced, and the skew stage clocks a few start registers of the output stage later by one buffer each; no other start cell moves or changes size."
'''


def rows(names):
    lines = []
    row = '  '
    for name in ['"%s"' % name.replace('\\', '') for name in names]:
        item = name + ', '
        if len(row) + len(item) > 119:
            lines.append(row.rstrip())
            row = '  '
        row += item
    if row.strip():
        lines.append(row.rstrip())
    return lines


def table(removed, skewed):
    lines = [BEGIN, HEADER.rstrip('\n')]
    lines.extend(rows(removed))
    if skewed:
        lines.append(SKEWED.rstrip('\n'))
        lines.extend(rows(skewed))
    lines.append(']')
    lines.append(FOOTER.rstrip('\n'))
    lines.append(END)
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Write the [frozen] table of the output-status sign-off.')
    parser.add_argument('removed', help="the ECO's removed_cells.txt")
    parser.add_argument('--skewed', help="the ECO's skew_registers.txt: start registers clocked later")
    parser.add_argument('--check', help='configuration whose table must equal the one written')
    options = parser.parse_args()
    with open(options.removed) as handle:
        removed = sorted(line.strip() for line in handle if line.strip())
    skewed = []
    if options.skewed:
        with open(options.skewed) as handle:
            skewed = sorted(line.strip() for line in handle if line.strip())
    if not removed:
        print('frozen_table: FAIL %s lists no removed cell' % options.removed)
        return 1
    text = table(removed, skewed)
    if not options.check:
        sys.stdout.write(text)
        return 0
    with open(options.check) as handle:
        content = handle.read()
    if BEGIN not in content or END not in content:
        print('frozen_table: FAIL %s has no table between the markers' % options.check)
        return 1
    committed = content[content.index(BEGIN):content.index(END) + len(END)] + '\n'
    if committed != text:
        print('frozen_table: FAIL the [frozen] table in %s differs from the one that %s gives' % (
            options.check, options.removed))
        return 1
    print('frozen_table: PASS the [frozen] table in %s names the %d removed cells and %d later-clocked registers' % (
        options.check, len(removed), len(skewed)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
