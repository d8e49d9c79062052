# Release 1.2's final layout, written by make metal-base-digest from its rebuild
144e78a2b7e0bf55e5d197d82e10a784c25514c52972b4c81c892160e5056507  mcdi.def
859540195fa8de8b553f42876407d0d8a81a4fe0b62a24cca470b1c4943f9f29  mcdi.v
