# the VDD pin of a pool bank left off its net
[[$block findInst {u_pool/g_bank\[2\].u_bank.u_macro}] findITerm VDD] disconnect
