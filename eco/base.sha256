b38f451c0775275f331daa5fc7f19ab30dac8957f7895118c9ec4765fc204c0a  6_final.def
0db69859b570ea1d8c41048c4f9925a55ddd447fca29d004b81dbdf273d152c1  6_final.v
