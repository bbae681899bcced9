65ef2b6b33f12746cb49f62cc985701c5378f538676d35894fbfc32ed8f93752  final.def
