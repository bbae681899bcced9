1d1768f8aa9eac4e726f3bb8cfa5b8c724562f33b0111f03f6c153b59b8ee12a  final.def
