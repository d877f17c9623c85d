b8f2e07ca008f5f6218cb78b50aacd1576f6567a8e8be49533b66f3f235bd08d  6_final.def
f8a86320ad22e262ad045a5b584164386f8bf84196494b7a06b83a3d50fdfd83  6_final.v
