5cfea41de3f98925e49ad4a44aeff1ab32e98eada79e5b577a0c23394b77943a  final.def
