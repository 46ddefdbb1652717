# A query that the netlist answers, and one that it does not
a = register('reg_a')
b = register('reg_b')
query('both', f'v({a!r}) & v({b!r})')
query('either', f'v({a!r}) | v({b!r})')
