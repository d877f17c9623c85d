b51506e881709920fd6a97df777e6b9a078b566c6f96ada222b33f9bed03123a  6_final.def
9ff7a61556be7a3c9dac79db4781d7250716f4087a8cd9073c2f700d5e923481  6_final.v
