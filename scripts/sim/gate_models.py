# Kit models for Verilator
import argparse
import os
import re
import sys

# clock-to-output delay given to every flip-flop and SRAM read port, in ns
OUTPUT_DELAY_NS = 0.01


def say(message):
    print('gate_models: %s' % message, flush=True)


def kit_folders():
    kit = os.environ.get('PDK_ROOT')
    if not kit:
        raise RuntimeError('PDK_ROOT is not set')
    libs = os.path.join(kit, 'ihp-sg13g2', 'libs.ref')
    return os.path.join(libs, 'sg13g2_stdcell', 'verilog'), os.path.join(libs, 'sg13g2_sram', 'verilog')


def read(path):
    if not os.path.isfile(path):
        raise RuntimeError('kit model %s is missing' % path)
    with open(path) as handle:
        return handle.read()


# Verilator connects the delayed nets of $setuphold but not those of $recrem, so every flop with a reset would
# stay in reset. Drop the specify blocks and wire each delayed net to its pin, as a simulator without timing does.
def cell_models(text):
    text = re.sub(r'\bspecify\b.*?\bendspecify\b', '', text, flags=re.S)
    text = re.sub(r'^\s*wire\s+delayed_[^;]*;\s*\n', '', text, flags=re.M)
    text, count = re.subn(r'\bdelayed_(\w+)', r'\1', text)
    if count == 0:
        raise RuntimeError('no delayed nets found in the cell models, the kit has changed')

    # A zero-delay flop behind a deeper clock tree would take data that already moved on this edge, so every
    # flip-flop output changes a little after the edge.
    def delay_outputs(match):
        body = match.group(0)
        if 'ihp_dff' not in body:
            return body
        return re.sub(r'^(\s*)(buf|not)\s*\((Q|Q_N)\s*,', r'\1\2 #(%g) (\3,' % OUTPUT_DELAY_NS, body, flags=re.M)

    text = re.sub(r'^module\b.*?^endmodule', delay_outputs, text, flags=re.S | re.M)
    return text


# The read data of the behavioural SRAM cores follows the clock by the same delay as a flop's output.
def sram_core(text):
    text, count = re.subn(r'^assign\s+(\w_DOUT)\s*=', r'assign #(%g) \1 =' % OUTPUT_DELAY_NS, text, flags=re.M)
    if count == 0:
        raise RuntimeError('no read data assignment found in an SRAM core, the kit has changed')
    return text


# The timer takes the activity of a pin from a net of that name in the cell's own scope, so trace each module's
# ports and nothing below them.
def trace_ports(text):
    def mark(match):
        body = match.group(0)
        declarations = list(re.finditer(r'^\s*(input|output|inout)\b[^;]*;[ \t]*\n', body, re.M))
        if not declarations:
            return body
        end = declarations[-1].end()
        return '/*verilator tracing_on*/\n' + body[:end] + '/*verilator tracing_off*/\n' + body[end:]

    return re.sub(r'^module\b.*?^endmodule', mark, text, flags=re.S | re.M) + '\n/*verilator tracing_off*/\n'


def main():
    parser = argparse.ArgumentParser(description='Write the kit cell and SRAM models in a form that Verilator '
                                                 'simulates without timing.')
    parser.add_argument('--macro', action='append', default=[], help='SRAM macro used by the netlists (repeatable)')
    parser.add_argument('--out', required=True, help='folder for the models')
    options = parser.parse_args()

    try:
        cells, srams = kit_folders()
        os.makedirs(options.out, exist_ok=True)
        written = []

        # cells and their primitives, with only the cell ports traced
        text = trace_ports(cell_models(read(os.path.join(cells, 'sg13g2_stdcell.v'))))
        written.append(('sg13g2_stdcell.v', text))
        written.append(('sg13g2_udp.v', '/*verilator tracing_off*/\n' + read(os.path.join(cells, 'sg13g2_udp.v'))))

        # macros and the behavioural cores they use
        cores = set()
        for macro in options.macro:
            written.append((macro + '.v', trace_ports(read(os.path.join(srams, macro + '.v')))))
            cores.add('RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v' if '_2P_' in macro
                      else 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')
        for core in sorted(cores):
            written.append((core, '/*verilator tracing_off*/\n' + sram_core(read(os.path.join(srams, core)))))

        for name, text in written:
            with open(os.path.join(options.out, name), 'w') as handle:
                handle.write(text)
        with open(os.path.join(options.out, 'models.f'), 'w') as handle:
            handle.write(''.join(os.path.join(os.path.abspath(options.out), name) + '\n' for name, _ in written))
        say('%d models in %s, flop and SRAM outputs %g ns after the clock' % (len(written), options.out,
                                                                             OUTPUT_DELAY_NS))
    except (RuntimeError, OSError) as error:
        say('FAIL %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
