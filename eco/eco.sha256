6de3d0d294eb29c8a68c3c80946710bde214b944ef0b588f5b68b730bd688300  6_final.def
b90a0ece7908311f7c1ca02527dbe409b1faf9e3e98df441d181b979054c33a4  6_final.v
