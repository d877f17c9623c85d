daacc82af9e3996700374a8d8bcea5347a73a6188499fc2cecac5d6d6ab81af1  6_final.def
d64ab8f70bde868ab4877e9e24a3588258e8a09a74869eb148534929c7abe4c4  6_final.v
