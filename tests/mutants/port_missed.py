#!/usr/bin/env python3
import argparse
import pathlib

root = pathlib.Path(__file__).resolve().parents[2]
here = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument('folder')
parser.add_argument('--slots', default='0,1,2,3,4,5,6,7', help='slots whose miss flag loses its reset')
parser.add_argument('--one-edge-reset', action='store_true', help='drop the bound of two edges on the reset')
arguments = parser.parse_args()
folder = pathlib.Path(arguments.folder).resolve()
folder.mkdir(parents=True, exist_ok=True)
slots = [int(slot) for slot in arguments.slots.split(',')]


def replace(text, old, new):
    assert old in text, old
    return text.replace(old, new)


source = (root / 'rtl/rfc_rate_port.sv').read_text()

# SIMULATION CHECKS OFF
# They hold only under the lane's credits, which the proof leaves free.
source = source[:source.index('  // CHECKS')] + 'endmodule\n'

# CLOCK GATE AS ITS ENABLE
source = replace(source, '''    rfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (store),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= request_stored;
    end''', '''    always_ff @(posedge clk) begin
      if (store || scan_en) begin
        stored <= request_stored;
      end
    end''')

# STATE AS PORTS
source = replace(source, '  output logic [(1<<MSHR_BITS)-1:0]    window_pending\n);', '''  output logic [(1<<MSHR_BITS)-1:0]    window_pending,
  output logic [1023:0]                probe_common,
  output logic [SLOTS-1:0]             probe_missed,
  output logic [SLOTS-1:0]             probe_parked,
  output logic [SLOTS-1:0]             probe_window,
  output logic [4*SLOTS-1:0]           probe_park_id
);''')
source = replace(source, '  localparam int SLOTS = META_CREDITS;\n', '')
source = replace(source, '  parameter int         MSHR_BITS = 4,\n', '  parameter int         MSHR_BITS = 4,\n  localparam int        SLOTS = META_CREDITS,\n')
source = replace(source, '    assign retry = missed && park_replay[missed_bank];', '''    assign probe_missed[s] = missed;
    assign missed_bank_all[2*s +: 2] = missed_bank;
    assign missed_locked_all[s] = missed_locked;
    assign probe_park_id[4*s +: 4] = 4'(park_id[s]);
    assign retry = missed && park_replay[missed_bank];''')
source = replace(source, '  logic [SLOTS-1:0] replay_set;\n', '''  logic [SLOTS-1:0] replay_set;
  logic [2*SLOTS-1:0] missed_bank_all;
  logic [SLOTS-1:0] missed_locked_all;
''')
state = ', '.join(['request_valid_q, request_q, head, tail, waiting, tail_slot, issue_slot',
                   'candidate_valid, candidate_stored, candidate_replay, candidate_one, candidate_slot, candidate_bank',
                   ', '.join(f'storage[{slot}]' for slot in range(8)),
                   'parked, replay, window, done, direct_done',
                   ', '.join(f'result[{slot}]' for slot in range(8)),
                   'rsp_valid_q, rsp_data_q, last_line, last_valid, entered, touch_valid_q, touch_line_q',
                   'window_pending, missed_bank_all, missed_locked_all'])
source = source[:source.rindex('endmodule')] + f'''  assign probe_common = 1024'({{{state}}});
  assign probe_parked = parked;
  assign probe_window = window;

endmodule
'''

(folder / 'port_reset.sv').write_text(replace(source, 'module rfc_rate_port', 'module port_reset'))
condition = ' && '.join(f's != {slot}' for slot in slots)
unreset = replace(source, '''      if (!rst_n) begin
        missed <= 1'b0;''', f'''      if (!rst_n && {condition}) begin
        missed <= 1'b0;''')
(folder / 'port_unreset.sv').write_text(replace(unreset, 'module rfc_rate_port', 'module port_unreset'))

files = [root / 'rtl/rfc_pkg.sv', root / 'rtl/rfc_rate_fixed_choice.sv', folder / 'port_reset.sv',
         folder / 'port_unreset.sv', here / 'port_missed_miter.sv']
defines = '-D ONE_EDGE_RESET ' if arguments.one_edge_reset else ''
(folder / 'port_missed.sby').write_text(f'''[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 8

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang {defines}{' '.join(path.name for path in files)} --top port_missed_miter
prep -top port_missed_miter

[files]
{chr(10).join(str(path) for path in files)}
''')
