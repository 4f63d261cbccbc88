40c9a7e0cc5ec0deb1fcba647e5366bdb77e43f903af11a37b83d53142a440da  eou.gds
