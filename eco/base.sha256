1c6f439474bf5201ef88b42e2b367002b2866d83fbb0b33e733ef9c93ca1055a  6_final.def
2b0449409cd4cf38c6a042b02789fe4f342ea7da3ec3e555e4014efc0026f18a  6_final.v
