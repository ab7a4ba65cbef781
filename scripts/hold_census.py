# table of a hold buffer census (scripts/hold_buffers.tcl): buffers by endpoint group and stage
# python3 scripts/hold_census.py CENSUS_FILE
import sys, collections
def label(group, detail):
    if group == 'scan': return 'scan shift paths'
    if group == 'sram_pins': return 'SRAM pins'
    if group == 'lane_inputs': return 'lane inputs'
    if group == 'lane_outputs': return 'lane outputs into the egress'
    if group == 'input_ports': return 'ingress and other input ports'
    if group == 'crossings': return 'crossings (register port, TAP, resets)'
    if group == 'register' and detail == 'u_flow_state': return 'flow-state registers (stage3_key, read_config)'
    return 'other registers'
rows = collections.Counter(); stages = set()
for line in open(sys.argv[1]):
    name, stage, group, detail, master = line.rstrip('\n').split('\t')
    rows[(label(group, detail), stage)] += 1; stages.add(stage)
order = [s for s in ('tree', 'global_route', 'route', 'eco', 'final') if s in stages]
groups = sorted({g for g, s in rows}, key=lambda g: -sum(rows[(g, s)] for s in order))
print('group\t' + '\t'.join(order) + '\ttotal')
for g in groups:
    print(g + '\t' + '\t'.join(str(rows[(g, s)]) for s in order) + '\t' + str(sum(rows[(g, s)] for s in order)))
print('total\t' + '\t'.join(str(sum(rows[(g, s)] for g in groups)) for s in order) + '\t' + str(sum(rows.values())))
