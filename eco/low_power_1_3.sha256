f36b7d37b9a738d436f9a574815bce7a1c7f5bd9ed99e341319378edce12061b  final.def
