# Registers whose next state the zero-prompt change alters
*.u_loop.u_cordic.angle[*]
*.u_loop.u_cordic.step[*]
