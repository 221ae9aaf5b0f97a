instance u_registers
port press_level[0] u_pressure.level[0]
port press_level[1] u_pressure.level[1]
port press_level[2] u_pressure.level[2]
port press_level[3] u_pressure.level[3]
port press_level[4] u_pressure.level[4]
port press_level[5] u_pressure.level[5]
port press_level[6] u_pressure.level[6]
port press_level[7] u_pressure.level[7]
port press_level[8] u_pressure.level[8]
port press_level[9] u_pressure.level[9]
port press_level[10] u_pressure.level[10]
port press_flag u_pressure.pressure_q
