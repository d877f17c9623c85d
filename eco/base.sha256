44c567ecd195cb19c7fa76c3a7ea19a678536e42a5f62e7d984805347e364268  6_final.def
411c8ccb116a150282c9e798c5cd94f1bd8e68f64eebce9145025bf4974098ee  6_final.v
