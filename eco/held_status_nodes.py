# Release 2.1 tap nodes, found by function in a routed netlist

# Each lane's CORDIC start with a zero prompt: turn 9 and both prompts zero
for lane in range(2):
    prefix = f'g_lane[{lane}].u_lane'
    prompt = [register(f'{prefix}.u_interpolator.prompt_{part}[{bit}]') for part in 'iq' for bit in range(11)]
    turn = [register(f'{prefix}.u_loop.turn[{bit}]') for bit in range(5)]
    start = ' & '.join(('v(%r)' if (9 >> bit) & 1 else '~v(%r)') % net for bit, net in enumerate(turn))
    zero = '~(' + ' | '.join('v(%r)' % net for net in prompt) + ')'
    biases = [(net, 0, 'prompt') for net in prompt] + [(net, (9 >> bit) & 1, 'turn') for bit, net in enumerate(turn)]
    query(f'hold{lane}', f'{start} & {zero}', biases, want='optional')
    query(f'start{lane}', start, biases, want='any')
    query(f'zero{lane}', zero, biases, want='any')

# Core side: the access, the write flag and each lane's LANE_STATUS decode
address = [register(f'u_apb_regs.cross_address[{bit}]') for bit in range(10)]
request = register('u_core_regs.u_request_sync.stage2')
acknowledge = register('u_core_regs.acknowledge')
write = register('u_apb_regs.cross_write')
query('access', f'v({request!r}) & ~v({acknowledge!r})', [(request, 1, 'access'), (acknowledge, 0, 'access')])
query('write', f'v({write!r})')
for lane in range(2):
    word = 0x43 + 8 * lane
    terms = ' & '.join(('v(%r)' if (word >> bit) & 1 else '~v(%r)') % net
                       for bit, net in enumerate(address) if bit != 2)
    query(f'status{lane}', terms, [(net, (word >> bit) & 1, 'select' if bit > 2 else 'word')
                                   for bit, net in enumerate(address) if bit != 2])

# APB side: the ID answer in the idle state, which loads ID_VALUE into prdata
state = [register(f'u_apb_regs.state[{bit}]') for bit in range(2)]
paddr = [port(f'paddr[{bit}]') for bit in range(12)]
idle = ' & '.join('~v(%r)' % net for net in state)
zero_address = ' & '.join('~v(%r)' % net for net in paddr)
query('id_read', f'{idle} & v("psel") & {zero_address} & ~v("pwrite")',
      [(net, 0, 'state') for net in state] + [(net, 0, 'paddr') for net in paddr]
      + [('psel', 1, 'select'), ('pwrite', 0, 'direction')])
