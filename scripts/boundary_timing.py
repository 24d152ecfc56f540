#!/usr/bin/env python3
"""Boundary timing of the block's views: each corner's Liberty model with its top-level constraints."""

import argparse
import glob
import os
import re
import subprocess
import sys

CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}

# interface, port pattern, partner clock
INTERFACES = [
    ('axi', '{rd_axi_* wr_axi_*}', 'half_clk_out'),
    ('isp', 'isp_*', 'core_clk'),
    ('desc', 'desc_*', 'qtr_clk_out'),
    ('ring', '{ring_in_* ring_out_*}', 'ring_clk'),
]

SESSION = r'''
foreach lib {%(kit)s} {
  read_liberty $lib
}
read_liberty %(liberty)s
read_verilog %(wrapper)s
link_design sts_boundary
read_sdc %(sdc)s

# on-chip variation, as at the chip level
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# worst slack by interface, direction and check
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  set slack 1e9
  foreach end $ends {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return [format "%%.1f %%d" $slack [llength $ends]]
}
foreach {name pattern clock} {%(interfaces)s} {
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  puts "slack $name in setup [worst max -from $inputs]"
  puts "slack $name in hold [worst min -from $inputs]"
  puts "slack $name out setup [worst max -to $outputs]"
  puts "slack $name out hold [worst min -to $outputs]"
}

# the forwarded clocks must reach their ports from core_clk through the model
foreach clock {half_clk_out qtr_clk_out} {
  set vertex [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
  set latency {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] && [$path arrival] > 0} {
        lappend latency [format %%.1f [expr {[$path arrival] * 1e12}]]
      }
    }
    $paths finish
  }
  if {[llength $latency] != 2} {
    puts "FAIL $clock is not reached by core_clk through the model"
  } else {
    puts "forwarded $clock [join $latency { }]"
  }
}
check_setup -verbose -generated_clocks -loops -no_clock
'''


def liberty_ports(text):
    widths = {m.group(1): (int(m.group(2)), int(m.group(3)))
              for m in re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for m in re.finditer(r'^    (pin|bus)\("(\w+)"\) \{\n(?:.*\n)*?\s*direction : (\w+);', text, re.M):
        kind, name, direction = m.groups()
        ports.append((name, direction, widths.get(name) if kind == 'bus' else None))
    return ports


def wrapper(ports):
    lines = ['module sts_boundary (' + ', '.join(name for name, _, _ in ports) + ');']
    for name, direction, bits in ports:
        vector = f' [{bits[0]}:{bits[1]}]' if bits else ''
        lines.append(f'  {direction}{vector} {name};')
    lines.append('  sts u_sts (' + ', '.join(f'.{name}({name})' for name, _, _ in ports) + ');')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def kit_libraries(corner):
    folder = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    libs = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        libs += glob.glob(f'{folder}/asap7sc7p5t_*_{vt}_{CORNERS[corner]}_nldm_2*.lib*')
    # the 250407 SIMPLE RVT file repeats the 211120 one
    return sorted(lib for lib in libs if '_250407.' not in lib)


def run_corner(views, corner, out):
    liberty = os.path.join(views, f'sts_{corner}.lib')
    sdc = os.path.join(views, f'sts_{corner}.sdc')
    for path in (liberty, sdc):
        if not os.path.exists(path):
            return None, [f'FAIL {path} is missing']
    with open(liberty) as source:
        ports = liberty_ports(source.read())
    if not ports:
        return None, [f'FAIL no ports read from {liberty}']
    wrapper_file = os.path.join(out, f'sts_boundary_{corner}.v')
    with open(wrapper_file, 'w') as target:
        target.write(wrapper(ports))
    interfaces = ' '.join(f'{name} {pattern} {clock}' for name, pattern, clock in INTERFACES)
    session = SESSION % {'kit': ' '.join(kit_libraries(corner)), 'liberty': liberty, 'wrapper': wrapper_file,
                         'sdc': sdc, 'interfaces': interfaces}
    script = os.path.join(out, f'boundary_{corner}.tcl')
    with open(script, 'w') as target:
        target.write(session)
    log = os.path.join(out, f'boundary_{corner}.log')
    try:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', script], capture_output=True,
                                text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return None, [f'FAIL sta on {corner} timed out']
    with open(log, 'w') as target:
        target.write(result.stdout + result.stderr)
    faults = []
    if result.returncode != 0:
        faults.append(f'FAIL sta on {corner} exited with {result.returncode}, see {log}')
    figures = {}
    forwarded = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith('slack '):
            figures[tuple(words[1:4])] = words[4:]
        elif line.startswith('forwarded '):
            forwarded[words[1]] = words[2:]
        elif line.startswith('FAIL '):
            faults.append(f'{line} ({corner})')
        elif line.startswith('Warning 1212:'):
            # the kit's SIMPLE libraries carry timing groups on output ports, which the flow ignores too
            continue
        elif re.match(r'(Warning|Error)', line) or line.startswith('  '):
            faults.append(f'FAIL {corner}: {line.strip()}')
    for error in re.findall(r'^Error.*$', result.stderr, re.M):
        faults.append(f'FAIL {corner}: {error}')
    return (figures, forwarded), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', default='build/sts/views')
    parser.add_argument('--out', default='build/checks/boundary')
    parser.add_argument('--corners', nargs='+', default=list(CORNERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    faults = []
    print(f'boundary timing of {args.views}, 5% OCV, slack in ps (paths)')
    print(f'{"corner":8} {"interface":10} {"setup":>14} {"hold":>14}')
    for corner in args.corners:
        result, corner_faults = run_corner(args.views, corner, args.out)
        faults += corner_faults
        if result is None:
            continue
        figures, forwarded = result
        for name, _, clock in INTERFACES:
            for direction in ('in', 'out'):
                cells = []
                for check in ('setup', 'hold'):
                    figure = figures.get((name, direction, check))
                    if not figure or figure[0] == 'none':
                        faults.append(f'FAIL {corner}: no timed path {direction} of {name} for {check}')
                        cells.append('none')
                        continue
                    slack, count = float(figure[0]), int(figure[1])
                    if slack < 0:
                        faults.append(f'FAIL {corner}: {name} {direction} {check} slack {slack:.1f} ps')
                    cells.append(f'{slack:.1f} ({count})')
                print(f'{corner:8} {name + " " + direction:10} {cells[0]:>14} {cells[1]:>14}')
        for clock, latency in sorted(forwarded.items()):
            print(f'{corner:8} {clock} at its port {latency[0]} to {latency[1]} ps after core_clk')
    for fault in faults:
        print(fault)
    print('boundary timing', 'FAIL' if faults else 'PASS')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())