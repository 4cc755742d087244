#!/usr/bin/env python3

import copy
import json
import os
import sys


def cell(cell_type, connections, directions):
    return {'type': cell_type, 'connections': connections, 'port_directions': directions,
            'attributes': {}, 'parameters': {}}


# a clock pad through a DCCA to two flops, and a carry between two halves of a CCU2,
# which nextpnr leaves without a pip
routed = {'modules': {'case': {
    'cells': {
        'pad': cell('TRELLIS_IO', {'O': [2]}, {'O': 'output'}),
        'clock_buffer': cell('DCCA', {'CLKI': [2], 'CLKO': [3]}, {'CLKI': 'input', 'CLKO': 'output'}),
        'flop_a': cell('TRELLIS_FF', {'CLK': [3], 'DI': [4], 'Q': [5]},
                       {'CLK': 'input', 'DI': 'input', 'Q': 'output'}),
        'flop_b': cell('TRELLIS_FF', {'CLK': [3], 'DI': [5], 'Q': [6]},
                       {'CLK': 'input', 'DI': 'input', 'Q': 'output'}),
        'adder_low': cell('TRELLIS_COMB', {'A': [6], 'FCO': [7], 'F': [4]},
                          {'A': 'input', 'FCO': 'output', 'F': 'output'}),
        'adder_high': cell('TRELLIS_COMB', {'FCI': [7], 'F': [8]}, {'FCI': 'input', 'F': 'output'}),
    },
    'netnames': {
        'clk_pad': {'bits': [2], 'attributes': {'ROUTING': 'X0/Y1/PADDI;;1;X0/Y1/CLKI_DCCA;X0/Y1/PADDI->CLKI_DCCA;1'}},
        '$glbnet$clk': {'bits': [3], 'attributes': {'ROUTING': 'X0/Y1/CLKO;;1;X3/Y3/CLK0;X0/Y1/CLKO->X3/Y3/CLK0;5;'}},
        'next': {'bits': [4], 'attributes': {'ROUTING': 'X3/Y3/F0;;1;X3/Y3/DI0;X3/Y3/F0->DI0;1'}},
        'stage': {'bits': [5], 'attributes': {'ROUTING': 'X3/Y3/Q0;;1;X3/Y3/DI1;X3/Y3/Q0->DI1;1'}},
        'out': {'bits': [6], 'attributes': {'ROUTING': 'X3/Y3/Q1;;1;X3/Y3/A0;X3/Y3/Q1->A0;1'}},
        'carry$CCU2_FCI_INT': {'bits': [7], 'attributes': {'ROUTING': ' '}},
        'sum': {'bits': [8], 'attributes': {'ROUTING': ''}},
    }}}}

unrouted_clock = copy.deepcopy(routed)
unrouted_clock['modules']['case']['netnames']['$glbnet$clk']['attributes']['ROUTING'] = ' '

unrouted_data = copy.deepcopy(routed)
unrouted_data['modules']['case']['netnames']['stage']['attributes']['ROUTING'] = 'X3/Y3/Q0;;1'

not_routed = copy.deepcopy(routed)
del not_routed['modules']['case']['netnames']['next']['attributes']['ROUTING']

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, design in [('routed', routed), ('unrouted_clock', unrouted_clock),
                     ('unrouted_data', unrouted_data), ('not_routed', not_routed)]:
    with open(os.path.join(out, name + '.json'), 'w') as handle:
        json.dump(design, handle, indent=1)
