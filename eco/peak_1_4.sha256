5608ea35ce9593071db608f18a2be40aa73677cc59d714f887ca4ef7c67e0000  final.def
