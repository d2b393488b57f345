include = ["signoff/charoite_qrd.limits.toml", "signoff/charoite_qrd.common.toml"]
design = "design.json"

[files]
synth = "build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd/final.def"
gds = "build/layout/charoite_qrd/final.gds"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "accesses are word aligned, so byte address bits 1 and 0 are not decoded, and the only writable fields (CONTROL ingress_enable, the two STATUS flags) lie in write data bits 1 and 0; the other bits are ignored as the register map specifies"
