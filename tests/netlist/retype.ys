# block RAM modes that the project's DP16KD model leaves out, see ebr_modes.v
chtype -set DP16KD_WIDE t:DP16KD r:DATA_WIDTH_A=36 %i
chtype -set DP16KD_PORT_A t:DP16KD r:DATA_WIDTH_A=4 %i r:DATA_WIDTH_B=18 %i
