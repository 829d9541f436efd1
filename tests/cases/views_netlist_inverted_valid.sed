# Turn the output buffer of res_valid into an inverter
/BUFx2_ASAP7_75t_L/{
N
/\.Y(res_valid)/s/BUFx2_ASAP7_75t_L/INVx2_ASAP7_75t_L/
}
